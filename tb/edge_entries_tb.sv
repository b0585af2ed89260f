`timescale 1ns/1ps

// bound to the macro model rather than reached by path, because mutants run on a flattened netlist in which
// the macro instances keep their RTL names only as escaped identifiers
module edge_store_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);

  int half = -1;
  int macro = -1;

  initial begin : place
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_ram_" && (path[i + 6] == "a" || path[i + 6] == "b") &&
          path[i + 7] >= "0" && path[i + 7] <= "3") begin
        half = (path[i + 6] == "b") ? 1 : 0;
        macro = path[i + 7] - "0";
      end
    if (half < 0)
      edge_entries_tb.fail($sformatf("edge store macro not recognised from its path %s", path));
  end

  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1)
      edge_entries_tb.check_store_write(half, macro, addr_in, wd_in);

endmodule


module edge_entries_tb;

  localparam logic [11:0] ADDR_CONTROL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_LEVELS     = 12'h008;
  localparam logic [11:0] ADDR_GAINS      = 12'h00C;
  localparam logic [11:0] ADDR_NOMINAL_UI = 12'h010;

  localparam int BIT_DIVIDER_BUSY  = 0;
  localparam int BIT_CORE_IN_RESET = 3;

  localparam logic [31:0] CONTROL_ARM   = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;

  localparam int STIM_DEPTH   = 131072;
  localparam int RECORD_DEPTH = 64;
  localparam int ENTRY_DEPTH  = 32768;
  localparam int MAX_PRINTED  = 100;

  // ports
  logic         clk_in = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic         record_start = 1'b0;
  wire  [63:0]  tie_tdata;
  wire  [7:0]   tie_tkeep;
  wire          tie_tvalid;
  wire          tie_tlast;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  dragontail_cdr dut (
    .clk_in       (clk_in),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .record_start (record_start),
    .tie_tdata    (tie_tdata),
    .tie_tkeep    (tie_tkeep),
    .tie_tvalid   (tie_tvalid),
    .tie_tlast    (tie_tlast),
    .tie_tready   (1'b1),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  bind fakeram_256x128 edge_store_probe u_entry_probe (.*);

  // clocks
  real period_ns = 0.8889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  int  cycle = 0;

  initial begin : clk_in_source
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    clk_high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk_in = 1'b1;
      #(clk_high_ns) clk_in = 1'b0;
    end
  end

  initial begin : pclk_source
    #1.37;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk_in)
    cycle <= cycle + 1;

  // reporting
  string run_name = "";
  int    fail_count = 0;
  real   deadline_ns = 100000.0;

  task automatic fail(input string message);
    fail_count = fail_count + 1;
    if (fail_count <= MAX_PRINTED)
      $display("BENCH FAIL [%s] at %0.3f ns: %s", run_name, $realtime, message);
  endtask

  task automatic finish_run();
    if (fail_count > MAX_PRINTED)
      $display("BENCH FAIL [%s] %0d failures in all, only the first %0d printed", run_name, fail_count, MAX_PRINTED);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d check(s) failed", run_name, fail_count);
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > deadline_ns)
        fatal($sformatf("watchdog: run still going at %0.0f ns", deadline_ns));
    end
  end

  function automatic bit config_usable(input logic [31:0] levels, input logic [31:0] ui);
    return (ui[23:0] >= 24'd16384) && (levels[7:0] < levels[15:8]) && (levels[15:8] <= levels[23:16]);
  endfunction

  // apb master, driven and sampled on the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits = waits + 1;
      if (waits > 4000)
        fatal($sformatf("apb %s of 0x%03h held with pready=%b for %0d pclk cycles", write ? "write" : "read",
                        address, apb_pready, waits));
    end
    read_data = apb_prdata;
    error = (apb_pslverr !== 1'b0);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("%s: write of %h to 0x%03h completed with PSLVERR", what, data, address));
  endtask

  task automatic poll_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                           input real timeout_ns, input string what);
    logic [31:0] data;
    real until_ns;
    bit error;
    until_ns = $realtime + timeout_ns;
    apb_access(1'b0, address, 32'h0, data, error);
    while ((data & mask) !== (value & mask) && $realtime < until_ns)
      apb_access(1'b0, address, 32'h0, data, error);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h still reads %h after %0.0f ns, expected %h under mask %h", what, address, data,
                     timeout_ns, value, mask));
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_in);
      adc_valid = 1'b0;
      record_start = 1'b0;
      adc_data = '0;
    end
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    drive_idle(1);
    #41.3;
    presetn = 1'b1;
    #7.9;
    rst_n = 1'b1;
    #60.0;
    poll_read(ADDR_STATUS, 32'h1 << BIT_CORE_IN_RESET, 32'h0, 1000.0, "core leaves reset");
  endtask

  // test cases from the reference model
  logic [143:0] stim [0:STIM_DEPTH-1];
  logic [31:0]  info [0:19];
  logic [127:0] model_record [0:RECORD_DEPTH-1];
  logic [31:0]  model_entry [0:ENTRY_DEPTH-1];
  bit           entry_written [0:ENTRY_DEPTH-1];
  int           stim_lines = 0;
  int           model_records = 0;
  int           model_entries = 0;
  int           line0_cycle = -1;
  int           writes_seen = 0;

  task automatic load_case(input string name, output bit ok);
    string directory;
    directory = {"tests/cases/", name, "/"};
    ok = 1'b0;
    for (int i = 0; i < 20; i++)
      info[i] = 32'hDEAD_BEEF;
    $readmemh({directory, "info.hex"}, info);
    for (int i = 0; i < 20; i++)
      if (info[i] === 32'hDEAD_BEEF) begin
        fail($sformatf("%sinfo.hex is missing or has fewer than 20 lines (line %0d not read)", directory, i));
        return;
      end
    stim_lines = int'(info[0]);
    if (info[0] < 1 || info[0] > STIM_DEPTH || info[2] < 1 || info[2] > 4) begin
      fail($sformatf("%sinfo.hex out of range: %0d stimulus lines (1 to %0d), %0d sets (1 to 4)", directory,
                     info[0], STIM_DEPTH, info[2]));
      return;
    end
    stim[stim_lines - 1] = {144{1'b1}};
    $readmemh({directory, "stim.hex"}, stim, 0, stim_lines - 1);
    if (stim[stim_lines - 1][135:130] !== 6'd0) begin
      fail($sformatf("%sstim.hex is missing or shorter than %0d lines", directory, stim_lines));
      return;
    end
    for (int i = 0; i < stim_lines; i++)
      if (stim[i][135:130] !== 6'd0 || stim[i][143:140] > 4'd3 ||
          ((stim[i][143:140] == 4'd1 || stim[i][143:140] == 4'd3) && stim[i][139:136] >= info[2][3:0])) begin
        fail($sformatf("%sstim.hex line %0d is malformed: %h", directory, i, stim[i]));
        return;
      end

    // the record table is read up to its first unwritten line, and the entries must fill it exactly
    for (int i = 0; i < RECORD_DEPTH; i++)
      model_record[i] = {128{1'b1}};
    $readmemh({directory, "records.hex"}, model_record);
    model_records = 0;
    while (model_records < RECORD_DEPTH && model_record[model_records] !== {128{1'b1}})
      model_records = model_records + 1;
    if (model_records == 0 || model_records == RECORD_DEPTH || model_records != int'(info[4])) begin
      fail($sformatf("%srecords.hex has %0d lines, but info.hex gives %0d records (up to %0d)", directory,
                     model_records, info[4], RECORD_DEPTH - 1));
      return;
    end
    model_entries = 0;
    for (int r = 0; r < model_records; r++) begin
      if (^model_record[r] === 1'bx || model_record[r][127:96] > 32'd1 || int'(model_record[r][63:32]) != model_entries) begin
        fail($sformatf("%srecords.hex line %0d is malformed: %h", directory, r, model_record[r]));
        return;
      end
      model_entries = model_entries + int'(model_record[r][31:0]);
    end
    if (model_entries == 0 || model_entries >= ENTRY_DEPTH) begin
      fail($sformatf("%srecords.hex gives %0d entries, expected 1 to %0d", directory, model_entries, ENTRY_DEPTH - 1));
      return;
    end
    for (int i = 0; i < ENTRY_DEPTH; i++) begin
      model_entry[i] = 32'h0;
      entry_written[i] = 1'b0;
    end
    $readmemh({directory, "entries.hex"}, model_entry);
    for (int i = 0; i <= model_entries; i++)
      if ((i < model_entries) != (model_entry[i][31] === 1'b1)) begin
        fail($sformatf("%sentries.hex should hold %0d valid entries, but line %0d reads %h", directory, model_entries,
                       i, model_entry[i]));
        return;
      end
    ok = 1'b1;
  endtask

  // a write belongs to the latest record given to its half; entry k lies in macro (k / 4) mod 4 at address k / 16
  task automatic check_store_write(input int half, input int macro, input logic [7:0] address,
                                   input logic [127:0] data);
    int          record;
    int          index;
    int          first;
    logic [31:0] want;
    record = -1;
    if (line0_cycle >= 0)
      for (int r = 0; r < model_records; r++)
        if (int'(model_record[r][127:96]) == half && int'(model_record[r][95:64]) + line0_cycle <= cycle)
          record = r;
    for (int lane = 0; lane < 4; lane++) begin
      if (data[32*lane + 31] !== 1'b1)
        continue;
      writes_seen = writes_seen + 1;
      index = 16 * int'(address) + 4 * macro + lane;
      if (record < 0 || index >= int'(model_record[record][31:0])) begin
        fail($sformatf("half %s macro %0d address %0d lane %0d written with entry %h, but the model's record %0d has %0d entries",
                       half ? "B" : "A", macro, address, lane, data[32*lane +: 32], record,
                       (record < 0) ? 0 : int'(model_record[record][31:0])));
        continue;
      end
      first = int'(model_record[record][63:32]);
      want = model_entry[first + index];
      entry_written[first + index] = 1'b1;
      if (data[32*lane +: 32] !== want)
        fail($sformatf("record %0d entry %0d (half %s macro %0d address %0d lane %0d) written as %h, expected %h",
                       record, index, half ? "B" : "A", macro, address, lane, data[32*lane +: 32], want));
    end
  endtask

  // commands of the stimulus, issued over apb while the words go on
  int command_kind [0:255];
  int command_arg [0:255];
  int command_line [0:255];
  int command_head = 0;
  int command_tail = 0;
  bit command_busy = 1'b0;

  task automatic program_set(input int set, input string what);
    write_ok(ADDR_LEVELS, info[8 + 3 * set], what);
    write_ok(ADDR_GAINS, info[9 + 3 * set], what);
    write_ok(ADDR_NOMINAL_UI, info[10 + 3 * set], what);
  endtask

  task automatic arm_set(input int set, input string what);
    logic [31:0] unused;
    bit error;
    bit usable;
    usable = config_usable(info[8 + 3 * set], info[10 + 3 * set]);
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, unused, error);
    if (error == usable)
      fail($sformatf("%s: ARM with configuration set %0d completed %s PSLVERR", what, set,
                     error ? "with" : "without"));
  endtask

  initial begin : command_runner
    string what;
    forever begin
      wait (command_head != command_tail);
      command_busy = 1'b1;
      what = $sformatf("stimulus line %0d command %0d", command_line[command_head % 256], command_kind[command_head % 256]);
      case (command_kind[command_head % 256])
        1: begin
          program_set(command_arg[command_head % 256], what);
          arm_set(command_arg[command_head % 256], what);
        end
        2: write_ok(ADDR_CONTROL, CONTROL_ABORT, what);
        3: program_set(command_arg[command_head % 256], what);
        default: ;
      endcase
      command_head = command_head + 1;
      command_busy = 1'b0;
    end
  end

  task automatic post_command(input int kind, input int arg, input int line);
    if (command_tail - command_head >= 256)
      fatal("command queue overflow");
    command_kind[command_tail % 256] = kind;
    command_arg[command_tail % 256] = arg;
    command_line[command_tail % 256] = line;
    command_tail = command_tail + 1;
  endtask

  task automatic run_case(input string name);
    bit ok;
    int lines;
    int missing;

    load_case(name, ok);
    if (!ok)
      return;
    lines = stim_lines + int'(info[6]) + 20000;
    deadline_ns = $realtime + 100000.0 + period_ns * $itor(lines);
    reset_both();

    program_set(0, "initial configuration");
    poll_read(ADDR_STATUS, 32'h1 << BIT_DIVIDER_BUSY, 32'h0, 2000.0, "divider after the initial configuration");
    arm_set(0, "initial ARM");
    drive_idle(int'(info[6]));

    for (int i = 0; i < stim_lines; i++) begin
      @(negedge clk_in);
      if (i == 0)
        line0_cycle = cycle + 1;
      adc_data = stim[i][127:0];
      adc_valid = stim[i][128];
      record_start = stim[i][129];
      if (stim[i][143:140] != 4'd0)
        post_command(int'(stim[i][143:140]), int'(stim[i][139:136]), i);
    end
    drive_idle(200);
    if (command_head != command_tail || command_busy)
      wait (command_head == command_tail && !command_busy);

    missing = 0;
    for (int i = 0; i < model_entries; i++)
      if (!entry_written[i])
        missing = missing + 1;
    if (missing > 0)
      fail($sformatf("%0d of the model's %0d entries were never written to the edge store", missing, model_entries));
    $display("run %s: %0d records, %0d entries, %0d entry writes checked", name, model_records, model_entries,
             writes_seen);
  endtask

  // run selection
  initial begin : main
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "config";
    run_name = {"test=", test};
    if (test == "basic" || test == "workload" || test == "offset" || test == "records" || test == "config" ||
        test == "stress")
      run_case(test);
    else
      fail($sformatf("unknown test '%s'", test));
    $display("run %s ends at %0.1f ns after %0d clk_in cycles", run_name, $realtime, cycle);
    finish_run();
  end

endmodule

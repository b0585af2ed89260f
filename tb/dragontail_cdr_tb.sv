`timescale 1ns/1ps

module dragontail_cdr_tb;

  localparam logic [11:0] ADDR_CONTROL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_LEVELS         = 12'h008;
  localparam logic [11:0] ADDR_GAINS          = 12'h00C;
  localparam logic [11:0] ADDR_NOMINAL_UI     = 12'h010;
  localparam logic [11:0] ADDR_RECIPROCAL     = 12'h014;
  localparam logic [11:0] ADDR_IGNORED_STARTS = 12'h018;
  localparam logic [11:0] ADDR_RECORDS        = 12'h01C;
  localparam logic [11:0] ADDR_DROPPED_WORDS  = 12'h020;
  localparam logic [11:0] ADDR_PARAMETERS     = 12'h024;

  localparam int BIT_DIVIDER_BUSY      = 0;
  localparam int BIT_COMMAND_IN_FLIGHT = 1;
  localparam int BIT_REQUEST_LOST      = 2;
  localparam int BIT_CORE_IN_RESET     = 3;
  localparam int BIT_ARMED             = 4;
  localparam int BIT_CAPTURING         = 5;
  localparam int BIT_LOOP_BUSY         = 6;
  localparam int BIT_STREAM_BUSY       = 7;

  localparam logic [31:0] CONTROL_ARM   = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;
  localparam logic [31:0] LEVELS_RESET  = 32'h00A0_8060;
  localparam logic [31:0] GAINS_RESET   = 32'h0000_1020;
  localparam logic [31:0] LEVELS_BURST  = 32'h00D2_8028;

  localparam int CAUSE_EDGES = 0;
  localparam int CAUSE_WORDS = 1;
  localparam int CAUSE_ABORT = 2;

  localparam int STIM_DEPTH   = 131072;
  localparam int EXPECT_DEPTH = 32768;
  localparam int BEAT_DEPTH   = 65536;
  localparam int PACKET_DEPTH = 1024;
  localparam int RECORD_EDGES = 4096;
  localparam int MAX_PRINTED  = 100;

  localparam logic [7:0] WAVE_LOW  = 8'h20;
  localparam logic [7:0] WAVE_HIGH = 8'hE0;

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
  logic         tie_tready = 1'b1;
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
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .tie_tready   (tie_tready),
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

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

  // pclk starts at an odd phase against clk_in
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

  task automatic set_deadline(input real from_now_ns);
    deadline_ns = $realtime + from_now_ns;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic longint reciprocal(input longint ui);
    return (64'sd1 <<< 40) / ui;
  endfunction

  function automatic bit config_usable(input logic [31:0] levels, input logic [31:0] ui);
    return (ui[23:0] >= 24'd16384) && (levels[7:0] < levels[15:8]) && (levels[15:8] <= levels[23:16]);
  endfunction

  // apb master, driven and sampled on the falling edge of pclk
  int apb_waits = 0;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // now=1 drives the setup phase at once, chain=1 leaves the bus for a back-to-back transfer
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input bit now, input bit chain, output logic [31:0] read_data, output bit error);
    int waits;
    if (!now)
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
    error = apb_pslverr;
    apb_waits = waits;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("apb pslverr unknown (%b) at the end of an access to 0x%03h", apb_pslverr, address));
    if (!write && ^apb_prdata === 1'bx)
      fail($sformatf("apb read of 0x%03h returned unknown bits %h", address, apb_prdata));
    if (!chain) begin
      @(negedge pclk);
      apb_idle();
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, 1'b0, 1'b0, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, 32'h0, 1'b0, 1'b0, data, error);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("%s: write of %h to 0x%03h completed with PSLVERR", what, data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data, input string what);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%03h completed with PSLVERR", what, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read_ok(address, data, what);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h read %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // status snapshots can be a few hundred ns old, so expected values are polled
  task automatic poll_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                           input real timeout_ns, input string what);
    logic [31:0] data;
    real until_ns;
    bit error;
    until_ns = $realtime + timeout_ns;
    apb_read(address, data, error);
    while ((data & mask) !== (value & mask) && $realtime < until_ns)
      apb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%03h completed with PSLVERR", what, address));
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h still reads %h after %0.0f ns, expected %h under mask %h", what, address, data,
                     timeout_ns, value, mask));
  endtask

  // stream monitor, drives tie_tready and checks on the falling edge of clk_in
  int          tready_mode = 0;
  logic [31:0] ready_seed = 32'h2545_F491;
  int          stall_left = 0;
  int          stall_at_beat = 0;
  int          stall_length = 0;
  bit          stall_done = 1'b0;
  int          ready_back_cycle = -1;
  bit          compare_case = 1'b0;
  logic [72:0] beat_log [0:BEAT_DEPTH-1];
  int          beat_cycle [0:BEAT_DEPTH-1];
  int          beat_count = 0;
  int          packet_count = 0;
  int          packet_first_beat [0:PACKET_DEPTH-1];
  int          packet_last_beat [0:PACKET_DEPTH-1];
  bit          in_packet = 1'b0;
  bit          held_valid = 1'b0;
  logic [72:0] held_beat = '0;
  bit          reset_at_edge = 1'b1;
  bit          reset_fell = 1'b0;

  logic [75:0] expect_beat [0:EXPECT_DEPTH-1];
  int          expect_lines = 0;
  int          expect_packet = 0;
  int          expect_in_packet = 0;
  int          packet_mismatches = 0;

  always @(posedge clk_in)
    reset_at_edge <= !rst_n;

  always @(negedge rst_n)
    reset_fell = 1'b1;

  task automatic compare_expected(input logic [72:0] got);
    logic [72:0] want;
    string lanes;
    if (beat_count >= expect_lines) begin
      fail($sformatf("beat %0d arrived beyond the %0d expected: tlast=%b tkeep=%h tdata=%h", beat_count,
                     expect_lines, got[72], got[71:64], got[63:0]));
      return;
    end
    want = expect_beat[beat_count][72:0];
    if (got !== want) begin
      packet_mismatches = packet_mismatches + 1;
      lanes = "";
      for (int lane = 0; lane < 4; lane++)
        if (got[16*lane +: 16] !== want[16*lane +: 16])
          lanes = {lanes, $sformatf(" lane %0d expected %0d got %0d;", lane, $signed(want[16*lane +: 16]),
                                    $signed(got[16*lane +: 16]))};
      fail($sformatf("beat %0d (packet %0d, beat %0d in packet) at clk_in cycle %0d: expected tlast=%b tkeep=%h tdata=%h, got tlast=%b tkeep=%h tdata=%h;%s",
                     beat_count, expect_packet, expect_in_packet, cycle + 1, want[72], want[71:64], want[63:0],
                     got[72], got[71:64], got[63:0], lanes));
    end
    if (want[72]) begin
      $display("packet %0d: %0d of %0d beats differ; trailer expected count %0d cause %0d dropped %0d, got tlast=%b count %0d cause %0d dropped %0d",
               expect_packet, packet_mismatches, expect_in_packet + 1, want[12:0], want[14:13], want[15], got[72],
               got[12:0], got[14:13], got[15]);
      expect_packet = expect_packet + 1;
      expect_in_packet = 0;
      packet_mismatches = 0;
    end else begin
      expect_in_packet = expect_in_packet + 1;
    end
  endtask

  task automatic take_beat(input logic [72:0] beat);
    if (beat_count < BEAT_DEPTH) begin
      beat_log[beat_count] = beat;
      beat_cycle[beat_count] = cycle + 1;
    end else if (beat_count == BEAT_DEPTH) begin
      fail("beat log full");
    end
    if (packet_count < PACKET_DEPTH) begin
      if (!in_packet)
        packet_first_beat[packet_count] = beat_count;
      in_packet = 1'b1;
      if (beat[72]) begin
        packet_last_beat[packet_count] = beat_count;
        packet_count = packet_count + 1;
        in_packet = 1'b0;
      end
    end
    if (compare_case)
      compare_expected(beat);
    beat_count = beat_count + 1;
  endtask

  always @(negedge clk_in) begin : stream_monitor
    bit          ready_now;
    logic [72:0] beat;
    beat = {tie_tlast, tie_tkeep, tie_tdata};

    // tready_mode 1 random stalls, 2 held low, 3 one stall after stall_at_beat beats, 4 every second cycle
    case (tready_mode)
      1: begin
        ready_seed = xorshift(ready_seed);
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          ready_now = 1'b0;
        end else if (ready_seed[9:0] == 10'd0) begin
          stall_left = int'(ready_seed[15:10]);
          ready_now = 1'b0;
        end else begin
          ready_now = ready_seed[17:16] != 2'b00;
        end
      end
      2: ready_now = 1'b0;
      3: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          ready_now = 1'b0;
        end else if (!stall_done && beat_count >= stall_at_beat) begin
          stall_left = stall_length - 1;
          stall_done = 1'b1;
          ready_now = 1'b0;
        end else begin
          if (stall_done && ready_back_cycle < 0)
            ready_back_cycle = cycle + 1;
          ready_now = 1'b1;
        end
      end
      4: ready_now = cycle % 2 == 0;
      default: ready_now = 1'b1;
    endcase
    tie_tready <= ready_now;

    if (cycle > 2) begin
      if (tie_tvalid !== 1'b0 && tie_tvalid !== 1'b1)
        fail($sformatf("tie_tvalid is unknown (%b)", tie_tvalid));
      else if (reset_at_edge && tie_tvalid)
        fail("tie_tvalid is 1 while rst_n is low");
      if (held_valid && !reset_at_edge && !reset_fell) begin
        if (tie_tvalid !== 1'b1)
          fail($sformatf("tie_tvalid fell before its beat transferred (beat tlast=%b tkeep=%h tdata=%h)",
                         held_beat[72], held_beat[71:64], held_beat[63:0]));
        else if (beat !== held_beat)
          fail($sformatf("beat changed while tie_tvalid=1 and tie_tready=0: tlast=%b tkeep=%h tdata=%h became tlast=%b tkeep=%h tdata=%h",
                         held_beat[72], held_beat[71:64], held_beat[63:0], beat[72], beat[71:64], beat[63:0]));
      end
      if (tie_tvalid === 1'b1 && (^beat === 1'bx))
        fail($sformatf("beat with unknown bits: tlast=%b tkeep=%h tdata=%h", beat[72], beat[71:64], beat[63:0]));
    end
    if (reset_at_edge)
      in_packet = 1'b0;
    reset_fell = 1'b0;
    held_valid = (tie_tvalid === 1'b1) && !ready_now;
    held_beat = beat;
    if (tie_tvalid === 1'b1 && ready_now)
      take_beat(beat);
  end

  // tie_tready low for length cycles once the given number of further beats has transferred, then held at 1
  task automatic stall_after(input int beats, input int length);
    stall_at_beat = beat_count + beats;
    stall_length = length;
    stall_done = 1'b0;
    stall_left = 0;
    ready_back_cycle = -1;
    tready_mode = 3;
  endtask

  // apb outputs must hold their reset values while presetn is low, with pready low so a transfer waits
  bit preset_at_edge = 1'b1;

  always @(posedge pclk)
    preset_at_edge <= !presetn;

  always @(negedge pclk)
    if (preset_at_edge && $realtime > 10.0)
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
        fail($sformatf("apb outputs pready=%b pslverr=%b prdata=%h while presetn is low", apb_pready, apb_pslverr,
                       apb_prdata));

  // reset pulses on their own timeline
  real  pulse_delay_ns = 0.0;
  real  pulse_width_ns = 1.0;
  bit   pulse_presetn = 1'b0;
  bit   pulse_busy = 1'b0;
  event pulse_go;

  initial begin : reset_pulser
    forever begin
      @(pulse_go);
      #(pulse_delay_ns);
      if (pulse_presetn)
        presetn = 1'b0;
      else
        rst_n = 1'b0;
      #(pulse_width_ns);
      if (pulse_presetn)
        presetn = 1'b1;
      else
        rst_n = 1'b1;
      pulse_busy = 1'b0;
    end
  end

  task automatic start_pulse(input bit on_presetn, input real delay_ns, input real width_ns);
    if (pulse_busy)
      wait (!pulse_busy);
    pulse_presetn = on_presetn;
    pulse_delay_ns = delay_ns;
    pulse_width_ns = width_ns;
    pulse_busy = 1'b1;
    -> pulse_go;
  endtask

  task automatic wait_pulse();
    if (pulse_busy)
      wait (!pulse_busy);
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
    apb_idle();
    drive_idle(1);
    #41.3;
    presetn = 1'b1;
    #7.9;
    rst_n = 1'b1;
    #60.0;
    poll_read(ADDR_STATUS, 32'h1 << BIT_CORE_IN_RESET, 32'h0, 1000.0, "core leaves reset");
  endtask

  int crossings_per_word = 8;

  task automatic read_parameters();
    logic [31:0] data;
    read_ok(ADDR_PARAMETERS, data, "PARAMETERS");
    crossings_per_word = int'(data[3:0]);
    if (crossings_per_word < 6 || crossings_per_word > 8)
      fail($sformatf("PARAMETERS reads CROSSINGS_PER_WORD=%0d, outside 6 to 8", crossings_per_word));
  endtask

  // test cases from the reference model
  logic [143:0] stim [0:STIM_DEPTH-1];
  logic [31:0]  info [0:19];
  int           stim_lines = 0;
  int           line0_cycle = 0;
  int           command_kind [0:255];
  int           command_arg [0:255];
  int           command_line [0:255];
  int           command_head = 0;
  int           command_tail = 0;
  bit           command_busy = 1'b0;

  task automatic load_case(input string name, output bit ok);
    string directory;
    directory = {"tests/cases/", name, "/"};
    ok = 1'b1;
    for (int i = 0; i < 20; i++)
      info[i] = 32'hDEAD_BEEF;
    $readmemh({directory, "info.hex"}, info);
    for (int i = 0; i < 20; i++)
      if (info[i] === 32'hDEAD_BEEF) begin
        fail($sformatf("%sinfo.hex is missing or has fewer than 20 lines (line %0d not read)", directory, i));
        ok = 1'b0;
        return;
      end
    stim_lines = int'(info[0]);
    expect_lines = int'(info[1]);
    if (info[0] < 1 || info[0] > STIM_DEPTH || info[1] > EXPECT_DEPTH || info[2] < 1 || info[2] > 4) begin
      fail($sformatf("%sinfo.hex out of range: %0d stimulus lines (1 to %0d), %0d beats (up to %0d), %0d sets (1 to 4)",
                     directory, info[0], STIM_DEPTH, info[1], EXPECT_DEPTH, info[2]));
      ok = 1'b0;
      return;
    end
    stim[stim_lines - 1] = {144{1'b1}};
    $readmemh({directory, "stim.hex"}, stim, 0, stim_lines - 1);
    if (stim[stim_lines - 1][135:130] !== 6'd0) begin
      fail($sformatf("%sstim.hex is missing or shorter than %0d lines", directory, stim_lines));
      ok = 1'b0;
      return;
    end
    if (expect_lines > 0) begin
      expect_beat[expect_lines - 1] = {76{1'b1}};
      $readmemh({directory, "expect.hex"}, expect_beat, 0, expect_lines - 1);
      if (expect_beat[expect_lines - 1][75:73] !== 3'd0) begin
        fail($sformatf("%sexpect.hex is missing or shorter than %0d lines", directory, expect_lines));
        ok = 1'b0;
        return;
      end
    end
    for (int i = 0; i < stim_lines; i++)
      if (stim[i][135:130] !== 6'd0 || stim[i][143:140] > 4'd3 ||
          ((stim[i][143:140] == 4'd1 || stim[i][143:140] == 4'd3) && stim[i][139:136] >= info[2][3:0])) begin
        fail($sformatf("%sstim.hex line %0d is malformed: %h", directory, i, stim[i]));
        ok = 1'b0;
        return;
      end
  endtask

  task automatic program_set(input int set, input string what);
    write_ok(ADDR_LEVELS, info[8 + 3 * set], what);
    write_ok(ADDR_GAINS, info[9 + 3 * set], what);
    write_ok(ADDR_NOMINAL_UI, info[10 + 3 * set], what);
  endtask

  task automatic arm_set(input int set, input string what);
    bit error;
    bit usable;
    usable = config_usable(info[8 + 3 * set], info[10 + 3 * set]);
    apb_write(ADDR_CONTROL, CONTROL_ARM, error);
    if (error == usable)
      fail($sformatf("%s: ARM with configuration set %0d (LEVELS %h, NOMINAL_UI %h) completed %s PSLVERR", what, set,
                     info[8 + 3 * set], info[10 + 3 * set], error ? "with" : "without"));
  endtask

  initial begin : command_runner
    bit error;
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
        2: begin
          apb_write(ADDR_CONTROL, CONTROL_ABORT, error);
          if (error)
            fail($sformatf("%s: ABORT completed with PSLVERR", what));
        end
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
    bit          ok;
    int          waited;
    int          limit;
    int          lines;

    load_case(name, ok);
    if (!ok)
      return;
    lines = stim_lines + int'(info[6]) + ((name == "stress") ? 320000 : 170000);
    set_deadline(100000.0 + period_ns * $itor(lines));
    reset_both();
    read_parameters();

    program_set(0, "initial configuration");
    poll_read(ADDR_STATUS, 32'h1 << BIT_DIVIDER_BUSY, 32'h0, 2000.0, "divider after the initial configuration");
    arm_set(0, "initial ARM");
    compare_case = 1'b1;
    tready_mode = (name == "stress") ? 1 : 0;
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
    drive_idle(1);

    limit = (tready_mode == 1) ? 300000 : 150000;
    waited = 0;
    while (beat_count < expect_lines && waited < limit) begin
      @(negedge clk_in);
      waited = waited + 1;
    end
    if (beat_count < expect_lines)
      fail($sformatf("only %0d of %0d expected beats arrived within %0d clk_in cycles after the last stimulus line",
                     beat_count, expect_lines, limit));
    drive_idle(4000);
    if (command_head != command_tail || command_busy)
      wait (command_head == command_tail && !command_busy);

    poll_read(ADDR_IGNORED_STARTS, 32'hFFFF, info[3], 2000.0, "IGNORED_STARTS at the end");
    poll_read(ADDR_RECORDS, 32'hFFFF, info[4], 2000.0, "RECORDS at the end");
    poll_read(ADDR_DROPPED_WORDS, 32'hFFFF, info[5], 2000.0, "DROPPED_WORDS at the end");
    poll_read(ADDR_STATUS, 32'h0000_00CE, 32'h0, 2000.0, "STATUS at the end (command, lost, reset, loop, stream)");
    $display("run %s: %0d stimulus lines, %0d beats checked, %0d packets, %0d clk_in cycles", name, stim_lines,
             beat_count, packet_count, cycle);
    if (name == "workload")
      workload_figures();
  endtask

  // peak capture rate and loop slope from the workload case
  int record_start_line [0:PACKET_DEPTH-1];
  int record_last_line [0:PACKET_DEPTH-1];
  int record_edges [0:PACKET_DEPTH-1];
  int record_latency [0:PACKET_DEPTH-1];
  int record_class [0:PACKET_DEPTH-1];

  // kept edges per word under one configuration, to find the word that ends each record
  task automatic count_record_edges(input logic [31:0] levels, output int records);
    int     lower;
    int     mid;
    int     upper;
    int     sample;
    int     kept;
    int     captured;
    int     words;
    bit     state;
    bit     level;
    bit     previous_level;
    bit     have_previous;
    bit     open;
    longint position;
    longint record_first;
    longint rising_at;
    longint falling_at;

    lower = int'(levels[7:0]);
    mid = int'(levels[15:8]);
    upper = int'(levels[23:16]);
    state = 1'b0;
    previous_level = 1'b0;
    have_previous = 1'b0;
    open = 1'b0;
    position = 0;
    record_first = 0;
    rising_at = -1;
    falling_at = -1;
    words = 0;
    records = 0;
    for (int line = 0; line < stim_lines; line++) begin
      if (stim[line][143:140] == 4'd2)
        open = 1'b0;
      if (stim[line][128]) begin
        if (stim[line][129] && !open && records < PACKET_DEPTH) begin
          open = 1'b1;
          record_first = position;
          words = 0;
          record_start_line[records] = line;
          record_last_line[records] = line;
          record_edges[records] = 0;
          records = records + 1;
        end
        kept = 0;
        for (int j = 0; j < 16; j++) begin
          sample = int'(stim[line][8*j +: 8]);
          level = sample >= mid;
          if (have_previous && level && !previous_level)
            rising_at = position;
          if (have_previous && !level && previous_level)
            falling_at = position;
          previous_level = level;
          have_previous = 1'b1;
          if (sample >= upper && !state) begin
            state = 1'b1;
            if (open && rising_at >= record_first + 1)
              kept = kept + 1;
          end else if (sample <= lower && state) begin
            state = 1'b0;
            if (open && falling_at >= record_first + 1)
              kept = kept + 1;
          end
          position = position + 1;
        end
        if (open) begin
          captured = (kept > crossings_per_word) ? crossings_per_word : kept;
          if (record_edges[records - 1] + captured > RECORD_EDGES)
            captured = RECORD_EDGES - record_edges[records - 1];
          record_edges[records - 1] = record_edges[records - 1] + captured;
          if (captured > 0)
            record_last_line[records - 1] = line;
          words = words + 1;
          if (record_edges[records - 1] == RECORD_EDGES || words == 32768)
            open = 1'b0;
        end
      end
    end
  endtask

  task automatic workload_figures();
    int  records;
    int  count;
    int  other;
    int  words;
    int  last_word_cycle;
    int  previous_trailer;
    int  best_delta;
    int  first;
    int  second;
    int  loop_cycles;
    real   capture_rate;
    real   best_rate;
    real   loop_rate;
    string reference;

    for (int i = 0; i < stim_lines; i++)
      if (stim[i][143:140] == 4'd1 || stim[i][143:140] == 4'd3) begin
        fail("workload: the figures need one configuration, but the stimulus programs another");
        return;
      end
    count_record_edges(info[8], records);
    if (records != packet_count || records == 0) begin
      fail($sformatf("workload: %0d records in the stimulus but %0d packets, so records and packets cannot be paired",
                     records, packet_count));
      return;
    end

    // a record whose half waits for the previous packet is timed from that trailer, one that does not from its
    // last word, and an aborted one only when it waited
    best_rate = 0.0;
    for (int r = 0; r < records; r++) begin
      count = int'(beat_log[packet_last_beat[r]][12:0]);
      words = 0;
      for (int line = record_start_line[r]; line <= record_last_line[r]; line++)
        words = words + int'(stim[line][128]);
      if (record_edges[r] != count)
        fail($sformatf("workload record %0d: the bench counts %0d kept edges in the stimulus, the trailer says %0d", r,
                       record_edges[r], count));
      capture_rate = (words > 0) ? $itor(count) / $itor(words) : 0.0;
      if (capture_rate > best_rate)
        best_rate = capture_rate;
      last_word_cycle = line0_cycle + record_last_line[r];
      previous_trailer = (r > 0) ? beat_cycle[packet_last_beat[r - 1]] : 0;
      if (r > 0 && previous_trailer > last_word_cycle + 200) begin
        record_class[r] = 1;
        record_latency[r] = beat_cycle[packet_first_beat[r]] - previous_trailer;
      end else if (previous_trailer < last_word_cycle - 200 && beat_log[packet_last_beat[r]][14:13] != 2'(CAUSE_ABORT)) begin
        record_class[r] = 0;
        record_latency[r] = beat_cycle[packet_first_beat[r]] - last_word_cycle;
      end else begin
        record_class[r] = -1;
        record_latency[r] = 0;
      end
      if (record_class[r] == 1)
        reference = "first beat after the previous trailer";
      else if (record_class[r] == 0)
        reference = "first beat after its last word";
      else
        reference = "not timed, latency";
      $display("workload record %0d: start line %0d, last edge at line %0d, %0d words, %0d edges, cause %0d, %s %0d clk_in cycles",
               r, record_start_line[r], record_last_line[r], words, count, beat_log[packet_last_beat[r]][14:13],
               reference, record_latency[r]);
    end
    $display("FIGURE crossings_per_word %0d", crossings_per_word);
    $display("FIGURE capture_edges_per_cycle %0.3f", best_rate);
    if (best_rate < $itor(crossings_per_word))
      fail($sformatf("workload: peak capture rate %0.3f edges per clk_in cycle is below N=%0d", best_rate,
                     crossings_per_word));

    best_delta = 0;
    first = -1;
    second = -1;
    for (int a = 0; a < records; a++)
      for (int b = 0; b < records; b++) begin
        count = int'(beat_log[packet_last_beat[a]][12:0]);
        other = int'(beat_log[packet_last_beat[b]][12:0]);
        if (record_class[a] >= 0 && record_class[a] == record_class[b] && other - count > best_delta) begin
          best_delta = other - count;
          first = a;
          second = b;
        end
      end
    if (first < 0) begin
      fail("workload: no two comparable records with different edge counts, so the loop slope cannot be measured");
      return;
    end

    // the loop starts on a clk_div4 edge whose phase against the reference varies by up to three clk_in
    // cycles, so the latency difference is rounded to whole clk_div4 cycles
    loop_cycles = (record_latency[second] - record_latency[first] + 2) / 4;
    if (loop_cycles <= 0) begin
      fail($sformatf("workload: records %0d and %0d differ by %0d edges but by %0d clk_in cycles of latency", first,
                     second, best_delta, record_latency[second] - record_latency[first]));
      return;
    end
    loop_rate = $itor(best_delta) / $itor(loop_cycles);
    $display("workload: loop slope from records %0d and %0d, %0d edges in %0d clk_div4 cycles", first, second,
             best_delta, loop_cycles);
    $display("FIGURE loop_edges_per_cycle %0.3f", loop_rate);
    if (loop_rate < 1.0)
      fail($sformatf("workload: the loop takes %0.3f edges per clk_div4 cycle, below 1", loop_rate));
  endtask

  // own stimulus: a square wave between WAVE_LOW and WAVE_HIGH whose runs are drawn from a range, so every
  // crossing has q = 32 and lands at 64 * p - 32 for sample position p in the record
  bit          wave_level = 1'b0;
  int          wave_left = 4;
  int          wave_run_min = 3;
  int          wave_run_max = 6;
  logic [31:0] wave_seed = 32'h1234_5678;

  bit     own_open = 1'b0;
  int     own_position = 0;
  int     own_count = 0;
  int     own_cause = CAUSE_ABORT;
  bit     own_dropped = 1'b0;
  longint own_time [0:RECORD_EDGES-1];
  longint own_tie [0:RECORD_EDGES-1];
  int     own_beat_index = 0;

  int expected_records = 0;
  int expected_ignored = 0;
  int expected_dropped = 0;

  longint pending_ui = 16384;
  longint pending_kp = 32;
  longint pending_ki = 16;

  task automatic set_wave(input int run_min, input int run_max);
    wave_run_min = run_min;
    wave_run_max = run_max;
  endtask

  task automatic own_word_start(input bit start, input bit accepted);
    if (start && accepted) begin
      own_open = 1'b1;
      own_position = 0;
      own_count = 0;
      own_cause = CAUSE_ABORT;
      own_dropped = 1'b0;
      expected_records = expected_records + 1;
    end else if (start) begin
      expected_ignored = expected_ignored + 1;
    end
  endtask

  // kept edges of one word, given by their times in 1/64 sample from the record's first sample
  task automatic own_word_edges(input longint kept_time [0:15], input int kept_count);
    int captured;
    if (!own_open)
      return;
    if (kept_count > crossings_per_word) begin
      own_dropped = 1'b1;
      expected_dropped = expected_dropped + 1;
    end
    captured = (kept_count > crossings_per_word) ? crossings_per_word : kept_count;
    for (int m = 0; m < captured && own_count < RECORD_EDGES; m++) begin
      own_time[own_count] = kept_time[m];
      own_count = own_count + 1;
    end
    own_position = own_position + 16;
    if (own_count == RECORD_EDGES) begin
      own_open = 1'b0;
      own_cause = CAUSE_EDGES;
    end else if (own_position == 16 * 32768) begin
      own_open = 1'b0;
      own_cause = CAUSE_WORDS;
    end
  endtask

  task automatic drive_own_word(input logic [127:0] word, input bit start);
    @(negedge clk_in);
    adc_data = word;
    adc_valid = 1'b1;
    record_start = start;
  endtask

  task automatic drive_word(input bit start, input bit accepted);
    logic [127:0] word;
    longint       kept_time [0:15];
    int           kept_count;
    bit           toggle;

    own_word_start(start, accepted);
    kept_count = 0;
    for (int j = 0; j < 16; j++) begin
      toggle = 1'b0;
      if (wave_left == 0) begin
        wave_level = !wave_level;
        toggle = 1'b1;
        wave_seed = xorshift(wave_seed);
        wave_left = wave_run_min + int'(wave_seed % (wave_run_max - wave_run_min + 1));
      end
      wave_left = wave_left - 1;
      word[8*j +: 8] = wave_level ? WAVE_HIGH : WAVE_LOW;
      if (toggle && own_open && own_position + j >= 1) begin
        kept_time[kept_count] = 64 * (own_position + j) - 32;
        kept_count = kept_count + 1;
      end
    end
    own_word_edges(kept_time, kept_count);
    drive_own_word(word, start);
  endtask

  task automatic drive_words(input int words);
    repeat (words)
      drive_word(1'b0, 1'b0);
  endtask

  // record of the given words (0 runs to the edge limit), then idle
  task automatic drive_record(input int words);
    drive_words(4);
    drive_word(1'b1, 1'b1);
    if (words == 0) begin
      while (own_open)
        drive_word(1'b0, 1'b0);
    end else begin
      drive_words(words - 1);
    end
    drive_idle(24);
  endtask

  task automatic stray_start();
    drive_words(1);
    drive_word(1'b1, 1'b0);
    drive_idle(8);
  endtask

  // full-swing words for LEVELS_BURST: samples 0 to 9 hold the level and samples 10 to 15 alternate between 255
  // and 0, so a word with edges has six, each crossing at the sample that qualifies it
  bit burst_level = 1'b0;

  task automatic drive_burst_word(input bit start, input bit edges);
    logic [127:0] word;
    longint       kept_time [0:15];
    int           kept_count;
    int           mid;
    int           fraction;

    own_word_start(start, 1'b1);
    mid = int'(LEVELS_BURST[15:8]);
    kept_count = 0;
    for (int j = 0; j < 16; j++) begin
      if (edges && j >= 10) begin
        burst_level = !burst_level;
        fraction = burst_level ? 64 * (255 - mid) / 255 : 64 * mid / 255;
        if (own_open && own_position + j >= 1) begin
          kept_time[kept_count] = 64 * (own_position + j) - fraction;
          kept_count = kept_count + 1;
        end
      end
      word[8*j +: 8] = burst_level ? 8'hFF : 8'h00;
    end
    own_word_edges(kept_time, kept_count);
    drive_own_word(word, start);
  endtask

  // record of the given full-swing words (0 runs to the edge limit) between flat words, then idle
  task automatic burst_record(input int words);
    repeat (4)
      drive_burst_word(1'b0, 1'b0);
    drive_burst_word(1'b1, 1'b1);
    if (words == 0) begin
      while (own_open)
        drive_burst_word(1'b0, 1'b1);
    end else begin
      repeat (words - 1)
        drive_burst_word(1'b0, 1'b1);
    end
    drive_burst_word(1'b0, 1'b0);
    drive_idle(24);
  endtask

  // golden PLL per the specification, section Golden PLL
  task automatic model_loop(input longint ui, input longint kp, input longint ki);
    longint recip;
    longint r;
    longint g;
    longint d;
    longint s;
    longint w;
    longint sum;
    longint e;
    longint u;
    longint tie;
    recip = reciprocal(ui);
    r = 0;
    g = 64'sd1 <<< 24;
    for (int k = 0; k < own_count; k++) begin
      if (k == 0) begin
        own_tie[k] = 0;
      end else begin
        d = own_time[k] - own_time[k - 1];
        s = (d * recip) >>> 16;
        if (s > 64'sh0000_0000_FFFF_FFFF)
          s = 64'sh0000_0000_FFFF_FFFF;
        w = ((s * g) >>> 20) & 64'sh0F_FFFF;
        sum = (r + w) & 64'sh0F_FFFF;
        e = (sum >= 64'sh08_0000) ? sum - 64'sh10_0000 : sum;
        u = (e * ((64'sd1 <<< 25) - g)) >>> 24;
        tie = (u * ui) >>> 28;
        if (tie > 32767)
          tie = 32767;
        if (tie < -32768)
          tie = -32768;
        own_tie[k] = tie;
        r = e - ((e * kp) >>> 8);
        g = g - ((e * ki) >>> 12);
        if (g < (64'sd1 <<< 23))
          g = 64'sd1 <<< 23;
        if (g > 3 * (64'sd1 <<< 23))
          g = 3 * (64'sd1 <<< 23);
      end
    end
  endtask

  task automatic wait_trailer(input int timeout_cycles, output int last);
    int waited;
    last = -1;
    waited = 0;
    while (last < 0) begin
      for (int i = own_beat_index; i < beat_count && last < 0; i++)
        if (beat_log[i][72])
          last = i;
      if (last < 0) begin
        if (waited >= timeout_cycles)
          return;
        @(negedge clk_in);
        waited = waited + 1;
      end
    end
  endtask

  // next packet against the record the bench drove and the configuration it was captured with
  task automatic check_own_packet(input string what);
    int          last;
    int          beats;
    int          wanted;
    int          errors;
    int          index;
    logic [72:0] beat;
    logic [15:0] want_lane;
    logic [7:0]  want_keep;

    model_loop(pending_ui, pending_kp, pending_ki);
    wait_trailer(4 * own_count + 2 * ((own_count + 3) / 4) + 4000, last);
    if (last < 0) begin
      fail($sformatf("%s: no trailer within the time limit (record of %0d edges, %0d beats seen since)", what,
                     own_count, beat_count - own_beat_index));
      return;
    end
    beats = last - own_beat_index + 1;
    wanted = (own_count + 3) / 4 + 1;
    errors = 0;
    if (beats != wanted) begin
      fail($sformatf("%s: packet has %0d beats, expected %0d for %0d edges", what, beats, wanted, own_count));
      errors = errors + 1;
    end
    for (int b = 0; b < beats - 1 && b < wanted - 1; b++) begin
      beat = beat_log[own_beat_index + b];
      want_keep = 8'h00;
      for (int lane = 0; lane < 4; lane++) begin
        index = 4 * b + lane;
        want_lane = (index < own_count) ? own_tie[index][15:0] : 16'h0;
        if (index < own_count)
          want_keep[2*lane +: 2] = 2'b11;
        if (beat[16*lane +: 16] !== want_lane) begin
          errors = errors + 1;
          if (errors <= 10)
            fail($sformatf("%s: TIE %0d (beat %0d lane %0d, clk_in cycle %0d) expected %0d got %0d", what, index, b,
                           lane, beat_cycle[own_beat_index + b], $signed(want_lane), $signed(beat[16*lane +: 16])));
        end
      end
      if (beat[71:64] !== want_keep || beat[72] !== 1'b0) begin
        errors = errors + 1;
        if (errors <= 10)
          fail($sformatf("%s: data beat %0d has tkeep=%h tlast=%b, expected tkeep=%h tlast=0", what, b, beat[71:64],
                         beat[72], want_keep));
      end
    end
    beat = beat_log[last];
    if (beat[71:64] !== 8'hFF || beat[63:16] !== 48'h0 || beat[12:0] !== 13'(own_count) ||
        beat[14:13] !== 2'(own_cause) || beat[15] !== own_dropped) begin
      errors = errors + 1;
      fail($sformatf("%s: trailer tkeep=%h tdata=%h, expected count %0d cause %0d dropped %0d", what, beat[71:64],
                     beat[63:0], own_count, own_cause, own_dropped));
    end
    if (errors > 10)
      fail($sformatf("%s: %0d mismatches in the packet", what, errors));
    own_beat_index = last + 1;
  endtask

  task automatic wait_valid(input int cycles, input string what);
    int waited;
    waited = 0;
    while (tie_tvalid !== 1'b1 && waited < cycles) begin
      drive_idle(1);
      waited = waited + 1;
    end
    if (tie_tvalid !== 1'b1)
      fail($sformatf("%s: tie_tvalid did not rise within %0d clk_in cycles", what, cycles));
  endtask

  task automatic expect_no_beats(input int cycles, input string what);
    int earlier_beats;
    earlier_beats = beat_count;
    drive_idle(cycles);
    if (beat_count != earlier_beats)
      fail($sformatf("%s: %0d unexpected beats in %0d clk_in cycles, the first tlast=%b tkeep=%h tdata=%h", what,
                     beat_count - earlier_beats, cycles, beat_log[earlier_beats][72], beat_log[earlier_beats][71:64],
                     beat_log[earlier_beats][63:0]));
    own_beat_index = beat_count;
  endtask

  task automatic check_counters(input string what);
    poll_read(ADDR_IGNORED_STARTS, 32'hFFFF, 32'(expected_ignored), 3000.0, {what, ", IGNORED_STARTS"});
    poll_read(ADDR_RECORDS, 32'hFFFF, 32'(expected_records), 3000.0, {what, ", RECORDS"});
    poll_read(ADDR_DROPPED_WORDS, 32'hFFFF, 32'(expected_dropped), 3000.0, {what, ", DROPPED_WORDS"});
  endtask

  task automatic check_armed(input bit armed, input string what);
    poll_read(ADDR_STATUS, 32'h1 << BIT_ARMED, armed ? (32'h1 << BIT_ARMED) : 32'h0, 3000.0, what);
  endtask

  task automatic configure(input logic [31:0] levels, input logic [31:0] gains, input logic [31:0] ui,
                           input string what);
    write_ok(ADDR_LEVELS, levels, what);
    write_ok(ADDR_GAINS, gains, what);
    write_ok(ADDR_NOMINAL_UI, ui, what);
  endtask

  // ARM with the registers as written, then wait for the armed snapshot
  task automatic arm(input string what);
    bit          error;
    logic [31:0] gains;
    logic [31:0] ui;
    read_ok(ADDR_GAINS, gains, what);
    read_ok(ADDR_NOMINAL_UI, ui, what);
    apb_write(ADDR_CONTROL, CONTROL_ARM, error);
    if (error)
      fail($sformatf("%s: ARM completed with PSLVERR", what));
    pending_ui = longint'(ui[23:0]);
    pending_kp = longint'(gains[7:0]);
    pending_ki = longint'(gains[15:8]);
    check_armed(1'b1, {what, ", armed after ARM"});
  endtask

  task automatic abort(input string what);
    bit error;
    apb_write(ADDR_CONTROL, CONTROL_ABORT, error);
    if (error)
      fail($sformatf("%s: ABORT completed with PSLVERR", what));
    if (own_open) begin
      own_open = 1'b0;
      own_cause = CAUSE_ABORT;
    end
  endtask

  task automatic clk_in_reset_seen();
    own_open = 1'b0;
    expected_records = 0;
    expected_ignored = 0;
    expected_dropped = 0;
  endtask

  // record of some words ended by ABORT, checked against the bench's loop model
  task automatic short_record(input int words, input string what);
    drive_record(words);
    abort(what);
    check_own_packet(what);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit          error;
    int          attempts;
    int          earlier_beats;
    int          first_counted;
    real         offset;
    real         width;
    real         widths [0:2];
    real         offsets [0:12];
    string       what;

    set_deadline(300000.0);
    reset_both();
    read_parameters();

    // baseline record
    configure(LEVELS_RESET, GAINS_RESET, 32'd16484, "baseline");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "baseline divider");
    arm("baseline");
    set_wave(3, 6);
    short_record(60, "baseline record");
    check_counters("after the baseline record");

    // rst_n during a capture
    arm("capture reset");
    drive_words(4);
    drive_word(1'b1, 1'b1);
    drive_words(10);
    start_pulse(1'b0, 3.1, 13.7);
    drive_words(20);
    wait_pulse();
    clk_in_reset_seen();
    drive_words(20);
    expect_no_beats(3000, "rst_n during a capture");
    check_armed(1'b0, "disarmed after rst_n during a capture");
    poll_read(ADDR_STATUS, 32'h1 << BIT_CAPTURING, 32'h0, 3000.0, "not capturing after rst_n");
    check_counters("counters cleared by rst_n during a capture");

    // commands while rst_n is held low
    #3.3;
    rst_n = 1'b0;
    clk_in_reset_seen();
    #20.0;
    expect_read(ADDR_STATUS, 32'h1 << BIT_CORE_IN_RESET, 32'h1 << BIT_CORE_IN_RESET, "core_in_reset while rst_n low");
    apb_write(ADDR_CONTROL, CONTROL_ARM, error);
    if (!error)
      fail("ARM while rst_n is low completed without PSLVERR");
    apb_write(ADDR_CONTROL, CONTROL_ABORT, error);
    if (!error)
      fail("ABORT while rst_n is low completed without PSLVERR");
    drive_words(2);
    drive_word(1'b1, 1'b0);
    drive_word(1'b1, 1'b0);
    drive_idle(2);
    expected_ignored = 0;

    // record_start in the first clk_in cycle after rst_n rises, then a later one
    @(negedge clk_in);
    #0.1;
    rst_n = 1'b1;
    adc_data = {16{WAVE_LOW}};
    adc_valid = 1'b1;
    record_start = 1'b1;
    drive_idle(30);
    drive_word(1'b1, 1'b0);
    drive_idle(30);
    #600.0;
    read_ok(ADDR_IGNORED_STARTS, data, "ignored starts after rst_n");
    first_counted = int'(data[15:0]) - 1;
    if (first_counted < 0 || first_counted > 1)
      fail($sformatf("IGNORED_STARTS reads %0d after one record_start in the first cycle after rst_n and one later, expected 1 or 2",
                     data[15:0]));
    expected_ignored = int'(data[15:0]);
    expected_records = 0;
    check_counters("record_start right after rst_n");
    check_armed(1'b0, "disarmed after record_start right after rst_n");
    expect_no_beats(200, "record_start right after rst_n");

    // ARM in the first pclk cycle after rst_n rises
    #2.9;
    rst_n = 1'b0;
    #9.3;
    rst_n = 1'b1;
    clk_in_reset_seen();
    attempts = 0;
    error = 1'b1;
    while (error && attempts < 12) begin
      apb_write(ADDR_CONTROL, CONTROL_ARM, error);
      attempts = attempts + 1;
    end
    $display("resets: ARM right after rst_n completed without PSLVERR at attempt %0d", attempts);
    if (error)
      fail("ARM right after rst_n still completes with PSLVERR after 12 attempts");
    check_armed(1'b1, "armed by the ARM right after rst_n");
    short_record(50, "record after the ARM right after rst_n");
    check_counters("after the record that follows rst_n");

    // rst_n during the loop
    arm("loop reset");
    short_record_without_check(240);
    poll_read(ADDR_STATUS, 32'h1 << BIT_LOOP_BUSY, 32'h1 << BIT_LOOP_BUSY, 2000.0, "loop_busy during the loop");
    if (beat_count != own_beat_index)
      fail("rst_n during the loop: the packet started before the reset");
    start_pulse(1'b0, 1.7, 0.5);
    wait_pulse();
    clk_in_reset_seen();
    expect_no_beats(4 * own_count + 3000, "rst_n during the loop");
    check_armed(1'b0, "disarmed after rst_n during the loop");
    poll_read(ADDR_STATUS, 32'h1 << BIT_LOOP_BUSY | 32'h1 << BIT_STREAM_BUSY, 32'h0, 3000.0, "loop and stream idle after rst_n during the loop");
    check_counters("counters cleared by rst_n during the loop");
    arm("after the loop reset");
    short_record(40, "record after rst_n during the loop");

    // rst_n during a stream packet
    arm("stream reset");
    tready_mode = 2;
    short_record_without_check(90);
    model_loop(pending_ui, pending_kp, pending_ki);
    earlier_beats = beat_count;
    wait_valid(4 * own_count + 2000, "stream reset");
    drive_idle(5);
    tready_mode = 0;
    drive_idle(37);
    tready_mode = 2;
    drive_idle(20);
    if (tie_tvalid !== 1'b1)
      fail("stream reset: packet finished before the reset could hit it");
    poll_read(ADDR_STATUS, 32'h1 << BIT_STREAM_BUSY, 32'h1 << BIT_STREAM_BUSY, 2000.0, "stream_busy while a packet is held");
    for (int b = 0; b < beat_count - earlier_beats; b++)
      for (int lane = 0; lane < 4; lane++)
        if (4 * b + lane < own_count && beat_log[earlier_beats + b][16*lane +: 16] !== own_tie[4*b + lane][15:0])
          fail($sformatf("stream reset: TIE %0d before the reset expected %0d got %0d", 4 * b + lane,
                         own_tie[4*b + lane], $signed(beat_log[earlier_beats + b][16*lane +: 16])));
    start_pulse(1'b0, 0.3, 4.1);
    wait_pulse();
    clk_in_reset_seen();
    tready_mode = 0;
    expect_no_beats(3000, "packet dropped by rst_n");
    poll_read(ADDR_STATUS, 32'h1 << BIT_LOOP_BUSY | 32'h1 << BIT_STREAM_BUSY, 32'h0, 3000.0, "stream idle after rst_n during a packet");
    check_counters("counters cleared by rst_n during a packet");
    arm("after the stream reset");
    short_record(70, "record after rst_n during a packet");

    // presetn during a record of 4096 edges and its loop
    configure(32'h0090_8070, 32'h0000_0840, 32'd48652, "presetn traffic");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "presetn traffic divider");
    arm("presetn traffic");
    set_wave(3, 3);
    fork
      drive_record(0);
      begin
        repeat (250)
          @(negedge clk_in);
        presetn_then_write("presetn during a capture");
      end
    join
    drive_idle(2000);
    start_pulse(1'b1, 0.0, 0.5);
    wait_pulse();
    expect_read(ADDR_LEVELS, 32'hFFFF_FFFF, LEVELS_RESET, "LEVELS after presetn during the loop");
    expect_read(ADDR_GAINS, 32'hFFFF_FFFF, GAINS_RESET, "GAINS after presetn");
    expect_read(ADDR_NOMINAL_UI, 32'hFFFF_FFFF, 32'h0, "NOMINAL_UI after presetn");
    expect_read(ADDR_RECIPROCAL, 32'hFFFF_FFFF, 32'h0, "RECIPROCAL after presetn");
    check_own_packet("record of 4096 edges across presetn");
    check_armed(1'b1, "still armed after presetn");
    set_wave(3, 6);
    short_record(30, "record accepted after presetn without a new ARM");
    check_counters("after presetn traffic");

    // rst_n in each phase of an ARM handshake
    configure(LEVELS_RESET, GAINS_RESET, 32'd16484, "handshake sweep");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "handshake sweep divider");
    widths[0] = 0.5;
    widths[1] = 4.3;
    widths[2] = 19.7;
    offsets[0] = -2.0;
    offsets[1] = 0.0;
    offsets[2] = 0.7;
    offsets[3] = 1.9;
    offsets[4] = 3.1;
    offsets[5] = 4.4;
    offsets[6] = 6.2;
    offsets[7] = 8.9;
    offsets[8] = 11.3;
    offsets[9] = 14.8;
    offsets[10] = 19.6;
    offsets[11] = 26.1;
    offsets[12] = 34.7;
    for (int k = 0; k < 3; k++)
      for (int m = 0; m < 14; m++) begin
        width = widths[k];
        offset = (m < 13) ? offsets[m] : 0.0;
        what = (m < 13) ? $sformatf("rst_n pulse of %0.1f ns at %0.1f ns after an ARM", width, offset) :
                          $sformatf("rst_n pulse of %0.1f ns after the ARM handshake ended", width);
        handshake_trial(m == 13, offset, width, what);
      end

    // presetn in each phase of a status snapshot, each followed by an access in the first cycles
    abort("snapshot sweep");
    drive_idle(100);
    stray_start();
    stray_start();
    stray_start();
    arm("snapshot sweep");
    short_record(20, "snapshot sweep record");
    arm("snapshot sweep");
    check_counters("before the presetn sweep");
    for (int i = 0; i < 24; i++)
      snapshot_trial(1.7 * i, (i % 3 == 0) ? 0.5 : ((i % 3 == 1) ? 6.1 : 15.3), i % 4, (i / 4) % 2 == 1);
    check_counters("after the presetn sweep");
    check_armed(1'b1, "armed after the presetn sweep");
    abort("end");
    expect_no_beats(500, "end of resets");
  endtask

  task automatic short_record_without_check(input int words);
    drive_record(words);
    abort("record ended by ABORT");
  endtask

  // presetn released just after a falling pclk edge, with a LEVELS write set up in the same cycle
  task automatic presetn_then_write(input string what);
    logic [31:0] data;
    bit          error;
    @(negedge pclk);
    #0.7;
    presetn = 1'b0;
    #5.3;
    @(negedge pclk);
    #0.4;
    presetn = 1'b1;
    apb_access(1'b1, ADDR_LEVELS, 32'h0090_8070, 1'b1, 1'b0, data, error);
    if (error)
      fail({what, ": write in the first cycle after presetn completed with PSLVERR"});
    read_ok(ADDR_LEVELS, data, what);
    if (data !== 32'h0090_8070 && data !== LEVELS_RESET)
      fail($sformatf("%s: LEVELS reads %h after a write of 00908070 in the first cycle after presetn, expected it or the reset value",
                     what, data));
    write_ok(ADDR_LEVELS, LEVELS_RESET, what);
  endtask

  task automatic handshake_trial(input bit late, input real offset, input real width, input string what);
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    real         issued_ns;

    if (late) begin
      apb_write(ADDR_CONTROL, CONTROL_ARM, error);
      issued_ns = $realtime - 2.5;
      if (error)
        fail({what, ": ARM completed with PSLVERR"});
      poll_read(ADDR_STATUS, 32'h1 << BIT_COMMAND_IN_FLIGHT, 32'h0, 2000.0, {what, ", handshake end"});
      $display("resets: command_in_flight read 0 at %0.1f ns after the ARM completed", $realtime - issued_ns);
      start_pulse(1'b0, 1.1, width);
    end else begin
      apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
      start_pulse(1'b0, 2.5 + offset, width);
      @(negedge pclk);
      apb_idle();
      if (error)
        fail({what, ": ARM completed with PSLVERR"});
    end
    wait_pulse();
    clk_in_reset_seen();
    #500.0;

    poll_read(ADDR_STATUS, 32'h1 << BIT_COMMAND_IN_FLIGHT | 32'h1 << BIT_CORE_IN_RESET, 32'h0, 2000.0,
              {what, ", command and reset bits clear"});
    read_ok(ADDR_STATUS, status, what);
    if (!late && offset >= 0.0 && offset <= 4.5 && !status[BIT_REQUEST_LOST])
      fail($sformatf("%s: request_lost is 0 although the request was in flight (STATUS %h)", what, status));
    if (late && status[BIT_REQUEST_LOST])
      fail($sformatf("%s: request_lost is 1 although the handshake had ended (STATUS %h)", what, status));
    check_armed(1'b0, {what, ", disarmed"});

    stray_start();
    check_counters({what, ", record_start after the reset is ignored"});
    if (beat_count != own_beat_index)
      fail($sformatf("%s: %0d beats after the reset", what, beat_count - own_beat_index));
    own_beat_index = beat_count;

    if (status[BIT_REQUEST_LOST]) begin
      write_ok(ADDR_STATUS, 32'h0, what);
      expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h1 << BIT_REQUEST_LOST, {what, ", request_lost kept on write 0"});
      write_ok(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, what);
      expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h0, {what, ", request_lost cleared by write 1"});
    end
    arm({what, ", later ARM"});
  endtask

  task automatic snapshot_trial(input real offset, input real width, input int delay, input bit write);
    string       what;
    logic [31:0] data;
    bit          error;
    what = $sformatf("presetn of %0.1f ns at %0.1f ns, access %0d cycles after", width, offset, delay);
    read_ok(ADDR_RECORDS, data, what);
    #(offset);
    presetn = 1'b0;
    #(width);
    @(negedge pclk);
    #0.4;
    presetn = 1'b1;
    repeat (delay)
      @(negedge pclk);
    if (write) begin
      apb_access(1'b1, ADDR_GAINS, 32'h0000_3344, delay == 0, 1'b0, data, error);
      if (error)
        fail({what, ": write completed with PSLVERR"});
      read_ok(ADDR_GAINS, data, what);
      if (data !== 32'h0000_3344 && data !== GAINS_RESET)
        fail($sformatf("%s: GAINS reads %h, expected the written 00003344 or the reset value", what, data));
      if (delay >= 3 && data !== 32'h0000_3344)
        fail($sformatf("%s: write %0d pclk cycles after presetn rose was lost", what, delay));
    end else begin
      apb_access(1'b0, ADDR_IGNORED_STARTS, 32'h0, delay == 0, 1'b0, data, error);
      if (error)
        fail({what, ": read completed with PSLVERR"});
      if (data[15:0] !== 16'h0 && data[15:0] !== 16'(expected_ignored))
        fail($sformatf("%s: IGNORED_STARTS read gave %0d, expected 0 (no snapshot yet) or %0d", what, data[15:0],
                       expected_ignored));
    end
    poll_read(ADDR_RECORDS, 32'hFFFF, 32'(expected_records), 3000.0, {what, ", RECORDS"});
    poll_read(ADDR_IGNORED_STARTS, 32'hFFFF, 32'(expected_ignored), 3000.0, {what, ", IGNORED_STARTS"});
    poll_read(ADDR_STATUS, 32'hFF, 32'h1 << BIT_ARMED, 3000.0, {what, ", STATUS armed and idle"});
    expect_read(ADDR_LEVELS, 32'hFFFF_FFFF, LEVELS_RESET, {what, ", LEVELS reset"});
    expect_read(ADDR_NOMINAL_UI, 32'hFFFF_FFFF, 32'h0, {what, ", NOMINAL_UI reset"});
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit          error;
    int          waits;
    longint      values [0:9];
    logic [11:0] unmapped [0:7];

    set_deadline(150000.0);
    reset_both();

    // reset values
    expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reset");
    expect_read(ADDR_STATUS, 32'hFF, 32'h0, "STATUS reset");
    expect_read(ADDR_LEVELS, 32'hFFFF_FFFF, LEVELS_RESET, "LEVELS reset");
    expect_read(ADDR_GAINS, 32'hFFFF_FFFF, GAINS_RESET, "GAINS reset");
    expect_read(ADDR_NOMINAL_UI, 32'hFFFF_FFFF, 32'h0, "NOMINAL_UI reset");
    expect_read(ADDR_RECIPROCAL, 32'hFFFF_FFFF, 32'h0, "RECIPROCAL reset");
    expect_read(ADDR_IGNORED_STARTS, 32'hFFFF, 32'h0, "IGNORED_STARTS reset");
    expect_read(ADDR_RECORDS, 32'hFFFF, 32'h0, "RECORDS reset");
    expect_read(ADDR_DROPPED_WORDS, 32'hFFFF, 32'h0, "DROPPED_WORDS reset");
    read_parameters();

    // read-write fields
    write_ok(ADDR_LEVELS, 32'hFFFF_FFFF, "LEVELS");
    expect_read(ADDR_LEVELS, 32'h00FF_FFFF, 32'h00FF_FFFF, "LEVELS all ones");
    write_ok(ADDR_LEVELS, 32'h005A_3C96, "LEVELS");
    expect_read(ADDR_LEVELS, 32'h00FF_FFFF, 32'h005A_3C96, "LEVELS pattern");
    write_ok(ADDR_GAINS, 32'hFFFF_FFFF, "GAINS");
    expect_read(ADDR_GAINS, 32'h0000_FFFF, 32'h0000_FFFF, "GAINS all ones");
    write_ok(ADDR_GAINS, 32'h0000_A55A, "GAINS");
    expect_read(ADDR_GAINS, 32'h0000_FFFF, 32'h0000_A55A, "GAINS pattern");
    write_ok(ADDR_NOMINAL_UI, 32'hFFFF_FFFF, "NOMINAL_UI");
    expect_read(ADDR_NOMINAL_UI, 32'h00FF_FFFF, 32'h00FF_FFFF, "NOMINAL_UI all ones");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "divider after NOMINAL_UI all ones");
    expect_read(ADDR_RECIPROCAL, 32'h07FF_FFFF, 32'(reciprocal(64'h00FF_FFFF)), "RECIPROCAL of ui FFFFFF");

    // read-only registers and CONTROL
    refused(1'b1, ADDR_RECIPROCAL, 32'h0000_1234, "RECIPROCAL write");
    expect_read(ADDR_RECIPROCAL, 32'h07FF_FFFF, 32'(reciprocal(64'h00FF_FFFF)), "RECIPROCAL is read-only");
    refused(1'b1, ADDR_IGNORED_STARTS, 32'hFFFF_FFFF, "IGNORED_STARTS write");
    refused(1'b1, ADDR_RECORDS, 32'hFFFF_FFFF, "RECORDS write");
    refused(1'b1, ADDR_DROPPED_WORDS, 32'hFFFF_FFFF, "DROPPED_WORDS write");
    refused(1'b1, ADDR_PARAMETERS, 32'hFFFF_FFFF, "PARAMETERS write");
    expect_read(ADDR_IGNORED_STARTS, 32'hFFFF, 32'h0, "IGNORED_STARTS is read-only");
    expect_read(ADDR_RECORDS, 32'hFFFF, 32'h0, "RECORDS is read-only");
    expect_read(ADDR_DROPPED_WORDS, 32'hFFFF, 32'h0, "DROPPED_WORDS is read-only");
    expect_read(ADDR_PARAMETERS, 32'hF, 32'(crossings_per_word), "PARAMETERS is read-only");
    write_ok(ADDR_CONTROL, 32'h0, "CONTROL write of 0");
    expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reads 0");
    expect_read(ADDR_STATUS, 32'hFF, 32'h0, "STATUS after a CONTROL write of 0");

    // unmapped addresses and ignored low address bits
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h02C;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h3FC;
    unmapped[5] = 12'h800;
    unmapped[6] = 12'hA24;
    unmapped[7] = 12'hFFC;
    for (int i = 0; i < 8; i++) begin
      refused(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped offset");
      refused(1'b0, unmapped[i], 32'h0, "unmapped offset");
    end
    expect_read(ADDR_LEVELS, 32'h00FF_FFFF, 32'h005A_3C96, "LEVELS after unmapped writes");
    expect_read(ADDR_GAINS, 32'h0000_FFFF, 32'h0000_A55A, "GAINS after unmapped writes");
    expect_read(ADDR_NOMINAL_UI, 32'h00FF_FFFF, 32'h00FF_FFFF, "NOMINAL_UI after unmapped writes");
    expect_read(ADDR_LEVELS | 12'h1, 32'h00FF_FFFF, 32'h005A_3C96, "LEVELS at 0x009");
    expect_read(ADDR_LEVELS | 12'h3, 32'h00FF_FFFF, 32'h005A_3C96, "LEVELS at 0x00B");
    write_ok(ADDR_GAINS | 12'h2, 32'h0000_1020, "GAINS at 0x00E");
    expect_read(ADDR_GAINS, 32'h0000_FFFF, 32'h0000_1020, "GAINS written at 0x00E");

    // reciprocal
    values[0] = 16384;
    values[1] = 16385;
    values[2] = 16484;
    values[3] = 32768;
    values[4] = 48652;
    values[5] = 100000;
    values[6] = 131072;
    values[7] = 1000000;
    values[8] = 12345678;
    values[9] = 16777215;
    for (int i = 0; i < 10; i++) begin
      write_ok(ADDR_NOMINAL_UI, 32'(values[i]), "NOMINAL_UI");
      expect_read(ADDR_STATUS, 32'h1, 32'h1, $sformatf("divider_busy right after ui=%0d", values[i]));
      poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, $sformatf("divider done for ui=%0d", values[i]));
      expect_read(ADDR_RECIPROCAL, 32'h07FF_FFFF, 32'(reciprocal(values[i])), $sformatf("RECIPROCAL of ui=%0d", values[i]));
    end
    apb_access(1'b1, ADDR_NOMINAL_UI, 32'h00FF_FFFF, 1'b0, 1'b1, data, error);
    apb_access(1'b1, ADDR_NOMINAL_UI, 32'd40000, 1'b0, 1'b0, data, error);
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "divider after a restart");
    expect_read(ADDR_RECIPROCAL, 32'h07FF_FFFF, 32'(reciprocal(40000)), "RECIPROCAL after a restart with ui=40000");
    write_ok(ADDR_NOMINAL_UI, 32'h1, "NOMINAL_UI of 1");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "divider finishes for ui=1");
    write_ok(ADDR_NOMINAL_UI, 32'h0, "NOMINAL_UI of 0");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "divider finishes for ui=0");

    // UI write and ARM back to back
    write_ok(ADDR_LEVELS, LEVELS_RESET, "DR4");
    write_ok(ADDR_GAINS, GAINS_RESET, "DR4");
    apb_access(1'b1, ADDR_NOMINAL_UI, 32'd16484, 1'b0, 1'b1, data, error);
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
    waits = apb_waits;
    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, 1'b0, data, error);
    $display("apb: ARM right after the UI write waited %0d pclk cycles", waits);
    if (waits == 0)
      fail("ARM right after a UI write completed with no wait state while the divider was busy");
    if (data[BIT_DIVIDER_BUSY])
      fail($sformatf("ARM right after a UI write completed while the divider was still busy (STATUS %h)", data));
    expect_read(ADDR_RECIPROCAL, 32'h07FF_FFFF, 32'(reciprocal(16484)), "RECIPROCAL after the held ARM");
    pending_ui = 16484;
    pending_kp = 32;
    pending_ki = 16;
    check_armed(1'b1, "armed by the held ARM");
    set_wave(3, 6);
    drive_record(80);
    poll_read(ADDR_STATUS, 32'h1 << BIT_CAPTURING, 32'h1 << BIT_CAPTURING, 3000.0, "capturing during a record");
    abort("record armed right after a UI write");
    check_own_packet("record armed right after a UI write");
    check_armed(1'b0, "disarmed by the ABORT that ended the record");
    poll_read(ADDR_STATUS, 32'h1 << BIT_CAPTURING, 32'h0, 3000.0, "not capturing after the ABORT");

    // command in flight
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, 1'b0, data, error);
    if (!data[BIT_COMMAND_IN_FLIGHT])
      fail($sformatf("command_in_flight is 0 in the read right after an ARM (STATUS %h)", data));
    poll_read(ADDR_STATUS, 32'h1 << BIT_COMMAND_IN_FLIGHT, 32'h0, 1000.0, "command_in_flight clears");
    abort("after the command in flight check");
    check_armed(1'b0, "disarmed before ARM then ABORT");

    // ARM then ABORT back to back
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
    if (error)
      fail("ARM before a back-to-back ABORT completed with PSLVERR");
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ABORT, 1'b0, 1'b0, data, error);
    $display("apb: ABORT right after an ARM waited %0d pclk cycles", apb_waits);
    if (error)
      fail("ABORT right after an ARM completed with PSLVERR");
    if (apb_waits == 0)
      fail("ABORT right after an ARM completed with no wait state while the ARM was in flight");
    check_armed(1'b0, "disarmed by ABORT after ARM");

    // unusable ARMs while disarmed
    bad_arm(LEVELS_RESET, 32'd0, CONTROL_ARM, "ARM with ui 0");
    bad_arm(LEVELS_RESET, 32'd16383, CONTROL_ARM, "ARM with ui 16383");
    bad_arm(32'h00A0_8080, 32'd16484, CONTROL_ARM, "ARM with lower = mid");
    bad_arm(32'h00A0_8090, 32'd16484, CONTROL_ARM, "ARM with lower > mid");
    bad_arm(32'h00A0_A160, 32'd16484, CONTROL_ARM, "ARM with mid > upper");
    bad_arm(LEVELS_RESET, 32'd16484, 32'h3, "ARM and ABORT in one write");
    write_ok(ADDR_CONTROL, 32'h0, "CONTROL write of 0");
    #600.0;
    expect_read(ADDR_STATUS, 32'h1 << BIT_ARMED, 32'h0, "not armed after unusable ARMs");
    stray_start();
    expect_no_beats(2000, "record_start after unusable ARMs");
    check_counters("record_start after unusable ARMs is ignored");

    // usable boundaries
    configure(LEVELS_RESET, GAINS_RESET, 32'd16384, "ARM with ui 16384");
    arm("ARM with ui 16384");
    abort("ABORT with no record");
    check_armed(1'b0, "ABORT with no record disarms");
    stray_start();
    expect_no_beats(2000, "ABORT with no record sends no trailer");
    check_counters("record_start after ABORT with no record");
    configure(32'h00A0_A060, GAINS_RESET, 32'd16484, "ARM with mid = upper");
    arm("ARM with mid = upper");
    abort("ABORT after mid = upper");

    // unusable ARMs while armed change nothing
    configure(LEVELS_RESET, GAINS_RESET, 32'd16484, "armed configuration");
    arm("armed configuration");
    configure(LEVELS_RESET, 32'h0000_FF00, 32'd0, "bad ARM while armed");
    apb_write(ADDR_CONTROL, CONTROL_ARM, error);
    if (!error)
      fail("ARM with ui 0 while armed completed without PSLVERR");
    configure(32'h00A0_A160, 32'h0000_FF00, 32'd20000, "bad ARM while armed");
    apb_write(ADDR_CONTROL, CONTROL_ARM, error);
    if (!error)
      fail("ARM with mid > upper while armed completed without PSLVERR");
    apb_write(ADDR_CONTROL, 32'h3, error);
    if (!error)
      fail("ARM and ABORT in one write while armed completed without PSLVERR");
    #600.0;
    check_armed(1'b1, "still armed after unusable ARMs");
    short_record(60, "record with the configuration from before the unusable ARMs");

    // request_lost write-one-to-clear
    configure(LEVELS_RESET, GAINS_RESET, 32'd16484, "request_lost");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "request_lost divider");
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
    start_pulse(1'b0, 3.0, 2.3);
    @(negedge pclk);
    apb_idle();
    wait_pulse();
    clk_in_reset_seen();
    poll_read(ADDR_STATUS, 32'h1 << BIT_CORE_IN_RESET, 32'h0, 1000.0, "request_lost reset end");
    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h1 << BIT_REQUEST_LOST, "request_lost after rst_n in flight");
    write_ok(ADDR_STATUS, 32'h0, "STATUS write of 0");
    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h1 << BIT_REQUEST_LOST, "request_lost kept by a write of 0");
    write_ok(ADDR_STATUS, 32'hFFFF_FFFB, "STATUS write of all but bit 2");
    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h1 << BIT_REQUEST_LOST, "request_lost kept by writes to other bits");
    write_ok(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, "STATUS write of bit 2");
    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h0, "request_lost cleared by writing 1");
    check_armed(1'b0, "not armed after a lost request");

    // presetn clears request_lost
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
    start_pulse(1'b0, 2.9, 0.5);
    @(negedge pclk);
    apb_idle();
    wait_pulse();
    #100.0;
    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h1 << BIT_REQUEST_LOST, "request_lost set again");
    start_pulse(1'b1, 0.0, 3.0);
    wait_pulse();
    #20.0;
    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h0, "request_lost cleared by presetn");

    // held ARM whose wait ends in a clk_in reset
    configure(LEVELS_RESET, GAINS_RESET, 32'd16484, "held ARM and rst_n");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "held ARM divider");
    apb_access(1'b1, ADDR_NOMINAL_UI, 32'd48652, 1'b0, 1'b1, data, error);
    fork
      apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b0, data, error);
      start_pulse(1'b0, 16.0, 400.0);
    join
    if (!error)
      fail($sformatf("held ARM whose wait met a clk_in reset completed without PSLVERR after %0d wait cycles", apb_waits));
    wait_pulse();
    clk_in_reset_seen();
    check_armed(1'b0, "not armed after the held ARM met a reset");
    stray_start();
    expect_no_beats(500, "record_start after the held ARM met a reset");
    check_counters("after the held ARM met a reset");
  endtask

  task automatic bad_arm(input logic [31:0] levels, input logic [31:0] ui, input logic [31:0] control,
                         input string what);
    bit error;
    configure(levels, GAINS_RESET, ui, what);
    apb_write(ADDR_CONTROL, control, error);
    if (!error)
      fail($sformatf("%s: completed without PSLVERR (LEVELS %h, NOMINAL_UI %0d, CONTROL %h)", what, levels, ui,
                     control));
  endtask

  // unmapped offsets and writes to read-only registers
  logic [31:0] registers_before [0:9];
  logic [31:0] registers_after [0:9];
  string       register_names [0:9] = '{"CONTROL", "STATUS", "LEVELS", "GAINS", "NOMINAL_UI", "RECIPROCAL",
                                        "IGNORED_STARTS", "RECORDS", "DROPPED_WORDS", "PARAMETERS"};

  // the response must come with no wait state, and pslverr must fall again in the next cycle
  task automatic refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit          error;
    string       access;
    access = write ? "write" : "read";
    apb_access(write, address, data, 1'b0, 1'b0, read_data, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h completed without PSLVERR", what, access, address));
    if (apb_waits != 0)
      fail($sformatf("%s: %s of 0x%03h completed after %0d wait states, expected none", what, access, address,
                     apb_waits));
    if (!write && read_data !== 32'h0)
      fail($sformatf("%s: read of 0x%03h returned %h with PSLVERR, expected 0", what, address, read_data));
    if (apb_pslverr !== 1'b0)
      fail($sformatf("%s: pslverr still %b in the idle cycle after the %s of 0x%03h", what, apb_pslverr, access,
                     address));
  endtask

  task automatic accepted(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit          error;
    string       access;
    access = write ? "write" : "read";
    apb_access(write, address, data, 1'b0, 1'b0, read_data, error);
    if (error)
      fail($sformatf("%s: %s of 0x%03h completed with PSLVERR", what, access, address));
    if (apb_waits != 0)
      fail($sformatf("%s: %s of 0x%03h completed after %0d wait states, expected none", what, access, address,
                     apb_waits));
  endtask

  task automatic read_registers(output logic [31:0] values [0:9], input string what);
    for (int i = 0; i < 10; i++)
      read_ok(12'(4 * i), values[i], {what, ", ", register_names[i]});
  endtask

  task automatic compare_registers(input string what);
    read_registers(registers_after, what);
    for (int i = 0; i < 10; i++)
      if (registers_after[i] !== registers_before[i])
        fail($sformatf("%s: %s reads %h, it read %h before", what, register_names[i], registers_after[i],
                       registers_before[i]));
  endtask

  task automatic run_access_errors();
    logic [31:0] data;
    bit          error;
    logic [11:0] unmapped [0:23];
    logic [11:0] read_only [0:4];

    set_deadline(100000.0);
    reset_both();
    read_parameters();

    // counters away from zero, block armed, divider done
    configure(LEVELS_RESET, GAINS_RESET, 32'd16484, "access errors");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "access errors divider");
    arm("access errors");
    set_wave(1, 2);
    short_record(12, "record with dropped words");
    stray_start();
    stray_start();
    arm("access errors, armed again");
    check_counters("before the access errors");
    if (expected_dropped == 0)
      fail("the record before the access errors dropped no words");
    configure(32'h00B0_7848, 32'h0000_A55A, 32'h0002_468B, "access errors");
    refused(1'b1, ADDR_RECIPROCAL, 32'h0000_1234, "RECIPROCAL write while the divider is busy");
    refused(1'b0, 12'h028, 32'h0, "unmapped read while the divider is busy");
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "divider still busy after the refused accesses");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "divider for ui 0002468B");
    read_registers(registers_before, "before the access errors");
    if (registers_before[5] !== 32'(reciprocal(64'h0002_468B)))
      fail($sformatf("RECIPROCAL reads %h before the access errors, expected %h", registers_before[5],
                     32'(reciprocal(64'h0002_468B))));

    // normal accesses
    accepted(1'b0, ADDR_CONTROL, 32'h0, "CONTROL read");
    accepted(1'b1, ADDR_CONTROL, 32'h0, "CONTROL write of 0");
    accepted(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write of all ones");
    accepted(1'b1, ADDR_STATUS | 12'h3, 32'h0, "STATUS write of 0 at 0x007");
    accepted(1'b1, ADDR_LEVELS | 12'h2, 32'h00B0_7848, "LEVELS write at 0x00A");
    accepted(1'b1, ADDR_GAINS, 32'h0000_A55A, "GAINS write");
    for (int i = 0; i < 10; i++)
      accepted(1'b0, 12'(4 * i) | 12'(i % 4), 32'h0, $sformatf("%s read", register_names[i]));
    compare_registers("after the normal accesses");

    // unmapped offsets, the first and the last, one for each upper address bit, and a spread
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h02C;
    unmapped[2] = 12'h030;
    unmapped[3] = 12'h034;
    unmapped[4] = 12'h038;
    unmapped[5] = 12'h03C;
    unmapped[6] = 12'h048;
    unmapped[7] = 12'h088;
    unmapped[8] = 12'h108;
    unmapped[9] = 12'h208;
    unmapped[10] = 12'h408;
    unmapped[11] = 12'h808;
    unmapped[12] = 12'h040;
    unmapped[13] = 12'h064;
    unmapped[14] = 12'h0C4;
    unmapped[15] = 12'h100;
    unmapped[16] = 12'h2A0;
    unmapped[17] = 12'h3FC;
    unmapped[18] = 12'h400;
    unmapped[19] = 12'h800;
    unmapped[20] = 12'hA24;
    unmapped[21] = 12'hC10;
    unmapped[22] = 12'hFF8;
    unmapped[23] = 12'hFFC;
    for (int i = 0; i < 24; i++) begin
      refused(1'b1, unmapped[i], 32'h00C3_E1F0 ^ 32'(i), "unmapped offset");
      refused(1'b0, unmapped[i], 32'h0, "unmapped offset");
    end
    refused(1'b0, 12'h029, 32'h0, "unmapped offset with low bits");
    refused(1'b1, 12'h02B, 32'h0000_0001, "unmapped offset with low bits");
    refused(1'b0, 12'hFFF, 32'h0, "unmapped offset with low bits");
    refused(1'b1, 12'hFFE, 32'h0000_0002, "unmapped offset with low bits");
    compare_registers("after the unmapped accesses");

    // writes to read-only registers, then reads of them
    read_only[0] = ADDR_RECIPROCAL;
    read_only[1] = ADDR_IGNORED_STARTS;
    read_only[2] = ADDR_RECORDS;
    read_only[3] = ADDR_DROPPED_WORDS;
    read_only[4] = ADDR_PARAMETERS;
    for (int i = 0; i < 5; i++) begin
      refused(1'b1, read_only[i], ~registers_before[5 + i], $sformatf("%s write", register_names[5 + i]));
      refused(1'b1, read_only[i] | 12'(i % 3 + 1), 32'h0, $sformatf("%s write with low address bits",
                                                                    register_names[5 + i]));
      accepted(1'b0, read_only[i], 32'h0, $sformatf("%s read", register_names[5 + i]));
    end
    compare_registers("after the read-only writes");

    // errors and normal transfers back to back
    apb_access(1'b1, 12'h028, 32'h0000_0001, 1'b0, 1'b1, data, error);
    if (!error)
      fail("write of 0x028 before a chained read completed without PSLVERR");
    apb_access(1'b0, ADDR_LEVELS, 32'h0, 1'b0, 1'b1, data, error);
    if (error || data !== registers_before[2])
      fail($sformatf("LEVELS read right after an error read %h with pslverr %b", data, error));
    apb_access(1'b1, ADDR_RECORDS, 32'h0, 1'b0, 1'b1, data, error);
    if (!error)
      fail("write of RECORDS right after a read completed without PSLVERR");
    apb_access(1'b1, ADDR_GAINS, 32'h0000_A55A, 1'b0, 1'b1, data, error);
    if (error)
      fail("GAINS write right after an error completed with PSLVERR");
    apb_access(1'b0, 12'hFFC, 32'h0, 1'b0, 1'b1, data, error);
    if (!error || data !== 32'h0)
      fail($sformatf("read of 0xFFC right after a write gave %h with pslverr %b", data, error));
    apb_access(1'b0, ADDR_PARAMETERS, 32'h0, 1'b0, 1'b0, data, error);
    if (error || data !== registers_before[9])
      fail($sformatf("PARAMETERS read right after an error read %h with pslverr %b", data, error));
    compare_registers("after back-to-back transfers");
    check_armed(1'b1, "still armed after the access errors");

    // no wait state while a command is in flight
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
    if (error)
      fail("ARM before the refused accesses in flight completed with PSLVERR");
    refused(1'b1, 12'h030, 32'h0000_0003, "unmapped write while a command is in flight");
    refused(1'b1, ADDR_DROPPED_WORDS, 32'h0, "DROPPED_WORDS write while a command is in flight");
    poll_read(ADDR_STATUS, 32'h1 << BIT_COMMAND_IN_FLIGHT, 32'h0, 1000.0, "ARM handshake ends");
    check_armed(1'b1, "armed after the ARM with refused accesses in flight");

    // request_lost still clears by a write of 1 to STATUS
    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
    start_pulse(1'b0, 3.0, 2.3);
    @(negedge pclk);
    apb_idle();
    wait_pulse();
    clk_in_reset_seen();
    poll_read(ADDR_STATUS, 32'h1 << BIT_CORE_IN_RESET, 32'h0, 1000.0, "access errors, reset end");
    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h1 << BIT_REQUEST_LOST, "request_lost after rst_n");
    accepted(1'b1, ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, "STATUS write of bit 2");
    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h0, "request_lost cleared by writing 1");
    check_counters("after rst_n");
  endtask

  task automatic run_backpressure();
    int first;
    int last;
    int gap;
    int missed;
    int longest;
    int longest_beat;
    int span;

    set_deadline(100000.0);
    reset_both();
    read_parameters();
    configure(LEVELS_BURST, GAINS_RESET, 32'd16484, "backpressure");
    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "backpressure divider");

    // stall of four cycles after the second beat, then tie_tready held at 1
    arm("stall record");
    stall_after(2, 4);
    first = own_beat_index;
    burst_record(40);
    abort("stall record");
    check_own_packet("stall record");
    tready_mode = 0;
    last = own_beat_index - 1;
    if (ready_back_cycle < 0) begin
      fail("stall record: tie_tready was never taken low after the second beat");
    end else if (last >= first + 2) begin
      missed = 0;
      longest = 0;
      longest_beat = 0;
      for (int b = first + 2; b <= last; b++) begin
        gap = beat_cycle[b] - ((b == first + 2) ? ready_back_cycle : beat_cycle[b - 1] + 1);
        missed = missed + gap;
        if (gap > longest) begin
          longest = gap;
          longest_beat = b - first;
        end
      end
      $display("backpressure: tie_tready low for %0d cycles after beat 1 and back at 1 in clk_in cycle %0d, beats 2 to %0d transferred in cycles %0d to %0d",
               stall_length, ready_back_cycle, last - first, beat_cycle[first + 2], beat_cycle[last]);
      if (missed > 0)
        fail($sformatf("stall record: %0d clk_in cycles with tie_tready at 1 and no transfer from cycle %0d to the trailer in cycle %0d, the longest gap %0d cycles before beat %0d",
                       missed, ready_back_cycle, beat_cycle[last], longest, longest_beat));
    end
    check_counters("after the stall record");

    // record of 4096 edges drained with tie_tready at 1 in every second cycle
    arm("full record");
    tready_mode = 4;
    first = own_beat_index;
    burst_record(0);
    check_own_packet("full record");
    tready_mode = 0;
    last = own_beat_index - 1;
    if (last > first) begin
      missed = 0;
      longest = 0;
      longest_beat = 0;
      for (int b = first + 1; b <= last; b++) begin
        gap = (beat_cycle[b] - beat_cycle[b - 1]) / 2 - 1;
        missed = missed + gap;
        if (gap > longest) begin
          longest = gap;
          longest_beat = b - first;
        end
      end
      span = beat_cycle[last] - beat_cycle[first] + 1;
      $display("backpressure: %0d beats with tie_tready at 1 in every second cycle took %0d clk_in cycles from the first beat in cycle %0d to the trailer in cycle %0d, %0d at one beat per ready cycle",
               last - first + 1, span, beat_cycle[first], beat_cycle[last], 2 * (last - first) + 1);
      if (missed > 0)
        fail($sformatf("full record: %0d beats took %0d clk_in cycles with tie_tready at 1 in every second cycle, expected %0d; %0d ready cycles without a transfer, at most %0d in a row before beat %0d",
                       last - first + 1, span, 2 * (last - first) + 1, missed, longest, longest_beat));
    end
    check_counters("after the full record");
  endtask

  // run selection
  initial begin : main
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    if ($value$plusargs("seed=%d", seed))
      ready_seed = xorshift(32'h2545_F491 ^ 32'(seed));
    run_name = {"test=", test};
    if (test == "basic" || test == "workload" || test == "offset" || test == "records" || test == "config" ||
        test == "stress")
      run_case(test);
    else if (test == "resets")
      run_resets();
    else if (test == "apb")
      run_apb();
    else if (test == "access_errors")
      run_access_errors();
    else if (test == "backpressure")
      run_backpressure();
    else
      fail($sformatf("unknown test '%s'", test));
    $display("run %s ends at %0.1f ns after %0d clk_in cycles", run_name, $realtime, cycle);
    finish_run();
  end

endmodule

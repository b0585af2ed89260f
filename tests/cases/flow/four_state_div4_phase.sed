# clk_div4 on the phase between two clk_div2 edges
s/assign enable_div4 = ~rst_in_n | (phase == 2'd3);/assign enable_div4 = ~rst_in_n | (phase == 2'd2);/

# clk_div4 takes the enable of clk_div2, so it divides by two
s/assign enable_div4 = ~rst_in_n | (phase == 2'd3);/assign enable_div4 = ~rst_in_n | phase[0];/

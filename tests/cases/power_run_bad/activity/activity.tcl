set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(ram.clk)" {2e+09 0.5}
set "::so::activity(ram.ce_in)" 1e+07 0.5

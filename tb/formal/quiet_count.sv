module quiet_count_check (
  input logic [4:0] quiet_count
);

  // The mutated compare reads bit 3 as 0, which changes its result at a count of 24 alone
  always_comb begin
    assert ((quiet_count != 5'd16) == ({quiet_count[4], 1'b0, quiet_count[2:0]} != 5'd16));
  end

endmodule

bind esu quiet_count_check u_quiet_count_check (.quiet_count(quiet_count));

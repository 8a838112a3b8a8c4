// Window length of the design in own bench runs

module bench_sweeps #(
  parameter int SWEEPS = 6
);

  // Set the design's SWEEPS beside the bench's parameter of the same name
  defparam puccoon_dic_tb.dut.SWEEPS = SWEEPS;

endmodule

// second top for runs of the bench with one lane
module nrc_tb_one_lane;
  defparam nrc_tb.dut.LANES = 1;
endmodule

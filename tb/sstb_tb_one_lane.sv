config sstb_tb_one_lane;
  design work.sstb_tb;
  instance sstb_tb use #(.RECORD_LANES(1));
  instance sstb_tb.dut use #(.RECORD_LANES(1));
endconfig

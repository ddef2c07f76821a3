module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // shift clocks at 200 MHz
  localparam real PERIOD = 5.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // functional inputs held still, resets released and bypassed
  sstb dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .rec_valid(1'b0),
    .rec_ready(),
    .rec_data(512'b0),
    .rec_bytes(7'b0),
    .rec_sop_valid(2'b0),
    .rec_sop_pos(12'b0),
    .rec_last(1'b0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_bytes(),
    .out_offset(),
    .out_kind(),
    .out_last(),
    .hsel(1'b0),
    .haddr(12'b0),
    .htrans(2'b0),
    .hwrite(1'b0),
    .hsize(3'b0),
    .hwdata(32'b0),
    .hready(1'b1),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // each vector line gives the clocks to pulse (bit 0 clk, bit 1 hclk) and scan_in, which changes a quarter
  // period before the rising edge; scan_out is written at the end of the cycle
  initial begin : shift
    string vector_file;
    string result_file;
    int vectors;
    int results;
    int clocks;
    logic [7:0] bits;
    int cycles;

    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("results=%s", result_file))
      $fatal(1, "scan shift: +vectors=FILE and +results=FILE are needed");
    vectors = $fopen(vector_file, "r");
    results = $fopen(result_file, "w");
    if (vectors == 0 || results == 0)
      $fatal(1, "scan shift: cannot open %s or %s", vector_file, result_file);

    cycles = 0;
    while ($fscanf(vectors, "%d %b", clocks, bits) == 2) begin
      scan_in = bits;
      #(PERIOD / 4);
      clk = clocks[0];
      hclk = clocks[1];
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
      #(PERIOD / 4 - 0.1);
      $fdisplay(results, "%b", scan_out);
      #0.1;
      cycles++;
    end

    $fdisplay(results, "done %0d", cycles);
    $fclose(results);
    $finish;
  end

endmodule

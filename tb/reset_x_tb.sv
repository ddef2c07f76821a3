module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 0.676;
  localparam real HCLK_PERIOD = 2.5;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h014;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam bit [11:0] REG_ID = 12'h01C;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic rec_valid = 1'b0;
  wire rec_ready;
  logic [511:0] rec_data = '0;
  logic [6:0] rec_bytes = '0;
  logic [1:0] rec_sop_valid = '0;
  logic [11:0] rec_sop_pos = '0;
  logic rec_last = 1'b0;

  wire out_valid;
  wire [511:0] out_data;
  wire [6:0] out_bytes;
  wire [31:0] out_offset;
  wire [2:0] out_kind;
  wire out_last;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire [7:0] scan_out;

  sstb dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_bytes(rec_bytes),
    .rec_sop_valid(rec_sop_valid),
    .rec_sop_pos(rec_sop_pos),
    .rec_last(rec_last),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_offset(out_offset),
    .out_kind(out_kind),
    .out_last(out_last),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial #(HCLK_PERIOD / 3) forever #(HCLK_PERIOD / 2) hclk = ~hclk;

  // samples of the control outputs in the middle of every cycle once both resets are released
  int samples;
  bit released = 0;
  longint clk_cycles = 0;
  longint hclk_cycles = 0;

  always @(negedge clk)
    if (released) begin
      clk_cycles++;
      $fdisplay(samples, "clk %0d %b %b %b", clk_cycles, rec_ready, out_valid, out_last);
    end

  always @(negedge hclk)
    if (released) begin
      hclk_cycles++;
      $fdisplay(samples, "hclk %0d %b %b %b", hclk_cycles, hreadyout, hresp, irq);
    end

  task automatic ahb(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    for (int wait_cycles = 0; wait_cycles < 4 && hreadyout !== 1'b1; wait_cycles++)
      @(negedge hclk);
  endtask

  // one file of one record: key length 4, value length 4, key "key1", value "val1"
  task automatic send_file();
    byte unsigned record[$] = '{8'd4, 8'd4, 8'd0, "k", "e", "y", "1", "v", "a", "l", "1"};
    @(negedge clk);
    foreach (record[i])
      rec_data[8 * i +: 8] = record[i];
    rec_bytes = 7'(record.size());
    rec_sop_valid = 2'b01;
    rec_sop_pos = '0;
    rec_last = 1'b1;
    rec_valid = 1'b1;
    do @(posedge clk); while (rec_ready !== 1'b1);
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  initial begin : run
    string sample_file;
    if (!$value$plusargs("samples=%s", sample_file))
      $fatal(1, "reset x: +samples=FILE is needed");
    samples = $fopen(sample_file, "w");
    if (samples == 0)
      $fatal(1, "reset x: cannot open %s", sample_file);
    $fdisplay(samples, "signals clk rec_ready out_valid out_last");
    $fdisplay(samples, "signals hclk hreadyout hresp irq");

    // both resets from time zero, longer than their minimum lengths, released on their own clocks
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = 1;

    // control port: interrupts on, a read, and a misaligned read with its error response
    ahb(1'b1, REG_IRQ_ENABLE, 32'h7);
    ahb(1'b0, REG_ID, 32'h0);
    ahb(1'b0, REG_ID + 12'h1, 32'h0);

    // one file through to its footer, then FILE_DONE raised and cleared
    for (int cycle = 0; cycle < 2000 && rec_ready !== 1'b1; cycle++)
      @(posedge clk);
    send_file();
    for (int cycle = 0; cycle < 5000 && !(out_valid === 1'b1 && out_last === 1'b1); cycle++)
      @(posedge clk);
    for (int cycle = 0; cycle < 200 && irq !== 1'b1; cycle++)
      @(posedge hclk);
    ahb(1'b1, REG_IRQ_STATUS, 32'h7);
    repeat (20) @(posedge hclk);

    $fdisplay(samples, "done clk %0d hclk %0d", clk_cycles, hclk_cycles);
    $fclose(samples);
    $finish;
  end

endmodule

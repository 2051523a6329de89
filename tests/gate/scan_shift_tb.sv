`timescale 1ns / 1ps

module scan_shift_tb;

  // shift mode: both clocks at 100 MHz, in phase
  localparam realtime HALF_PERIOD = 5.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] pattern [0:MAX_CYCLES - 1];

  always #(HALF_PERIOD) clk = !clk;
  always #(HALF_PERIOD) aclk = !aclk;

  // Both resets stay asserted. Every register resets through its D input,
  // which the scan multiplexer deselects, so the reset must not disturb a
  // chain.
  gimhaero_mld dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b0),
    .aresetn(1'b0),
    .elem_data(64'd0),
    .elem_valid(1'b0),
    .elem_ready(),
    .elem_first(1'b0),
    .llr_data(),
    .llr_valid(),
    .llr_ready(1'b0),
    .llr_last(),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .irq(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Word k enters at falling edge k and is taken at the rising edge after it.
  // scan_out is recorded at each falling edge before the next word is applied.
  initial begin
    int cycles;
    int trace;
    string pattern_file;
    string trace_file;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("usage: +cycles=N +pattern=FILE +trace=FILE");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("at most %0d cycles", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b %b", pattern[cycle], scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end
    $fclose(trace);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module reset_x_tb;

  // cycles as in the top-level testbench: edge n starts cycle n, and aclk
  // rises with the even edges
  localparam realtime PERIOD = 1.0;
  localparam int RESET_CYCLES = 8;
  // the outputs of a domain are defined from its second clock edge in reset,
  // and cycle 6 is the first in which both domains have passed it
  localparam int FIRST_CHECKED = 6;
  localparam int CONTROLS = 13;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  wire elem_ready;
  wire [95:0] llr_data;
  wire llr_valid;
  wire llr_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;
  wire [15:0] scan_out;

  initial begin
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2);
    forever begin
      aclk = 1'b1;
      #(PERIOD) aclk = 1'b0;
      #(PERIOD);
    end
  end

  // idle inputs, functional mode
  gimhaero_mld dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .elem_data(64'd0),
    .elem_valid(1'b0),
    .elem_ready(elem_ready),
    .elem_first(1'b0),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_ready(1'b1),
    .llr_last(llr_last),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  wire [CONTROLS - 1:0] controls = {
    elem_ready, llr_valid, llr_last, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
    s_axi_arready, s_axi_rresp, s_axi_rvalid, irq
  };
  string names [CONTROLS] = '{
    "irq", "s_axi_rvalid", "s_axi_rresp[0]", "s_axi_rresp[1]", "s_axi_arready", "s_axi_bvalid",
    "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_wready", "s_axi_awready", "llr_last", "llr_valid",
    "elem_ready"
  };

  // both resets are released at edge RESET_CYCLES, and every control output
  // is sampled at the falling edge inside each cycle
  initial begin
    int cycles;
    int unknown [CONTROLS];
    int first [CONTROLS];
    int last [CONTROLS];
    int start_unknown;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first[index] = -1;
      last[index] = -1;
    end

    #(PERIOD / 4);
    start_unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      start_unknown += controls[index] !== 1'b0 && controls[index] !== 1'b1;
    end
    $display("UNKNOWN AT START %0d", start_unknown);

    for (int cycle = 0; cycle < RESET_CYCLES + cycles; cycle++) begin
      @(posedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n <= 1'b1;
        aresetn <= 1'b1;
      end
      @(negedge clk);
      if (cycle >= FIRST_CHECKED) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
            unknown[index]++;
            if (first[index] < 0) begin
              first[index] = cycle;
              $display("cycle %0d: %s is %b", cycle, names[index], controls[index]);
            end
            last[index] = cycle;
          end
        end
      end
    end

    for (int index = CONTROLS - 1; index >= 0; index--) begin
      $display("OUTPUT %s unknown %0d first %0d last %0d final %b", names[index], unknown[index], first[index], last[index],
               controls[index]);
    end
    $display("checked cycles %0d to %0d, reset released at edge %0d", FIRST_CHECKED, RESET_CYCLES + cycles - 1,
             RESET_CYCLES);
    $finish;
  end

endmodule

module gimhaero_mld_tb;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic [63:0] elem_data;
  logic elem_valid;
  logic elem_ready;
  logic elem_first;
  logic [95:0] llr_data;
  logic llr_valid;
  logic llr_ready;
  logic llr_last;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  gimhaero_mld dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .elem_data(elem_data),
    .elem_valid(elem_valid),
    .elem_ready(elem_ready),
    .elem_first(elem_first),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_last(llr_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string vector_path;
  real period_ns;
  longint end_cycle;
  longint check_from;
  int errors;
  int error_limit;

  // stimulus
  longint core_reset_from[$];
  longint core_reset_to[$];
  longint bus_reset_from[$];
  longint bus_reset_to[$];
  longint re_earliest[$];
  logic [63:0] re_data[$];
  bit re_first[$];
  longint re_taken[$];
  longint ready_cycle[$];
  bit ready_value[$];
  longint write_cycle[$];
  logic [11:0] write_address[$];
  logic [31:0] write_data[$];
  logic [3:0] write_strobe[$];
  longint read_cycle[$];
  logic [11:0] read_address[$];

  // expectations
  longint beat_cycle[$];
  logic [95:0] beat_data[$];
  bit beat_last[$];
  longint bresp_cycle[$];
  logic [1:0] bresp_value[$];
  longint rresp_cycle[$];
  logic [31:0] rresp_data[$];
  logic [1:0] rresp_value[$];
  longint irq_cycle[$];
  bit irq_value[$];
  longint elem_ready_cycle[$];
  bit elem_ready_value[$];
  longint stall_limit;
  int figure_from;
  int figure_to;
  int rate_from;
  int rate_to;
  real rate_limit;

  // progress
  longint cycle;
  int re_next;
  int beat_next;
  int ready_next;
  int write_next;
  int read_next;
  int bresp_next;
  int rresp_next;
  int irq_next;
  bit irq_expected;
  int elem_ready_next;
  bit elem_ready_expected;
  bit aw_done;
  bit w_done;
  longint beat_seen_cycle[$];
  longint stall_length;
  longint stall_longest;
  longint stall_longest_end;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endtask

  function automatic bit in_window(input longint n, ref longint from[$], ref longint to[$]);
    for (int i = 0; i < from.size(); i++) begin
      if (n >= from[i] && n < to[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // windows of the synchronised resets, from the reset inputs
  function automatic longint even_from(input longint n);
    return n + (n & 1);
  endfunction

  function automatic bit core_in_reset(input longint n);
    for (int i = 0; i < core_reset_from.size(); i++) begin
      if (n >= core_reset_from[i] + 2 && n < core_reset_to[i] + 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit writes_held(input longint n);
    for (int i = 0; i < core_reset_from.size(); i++) begin
      if (n >= even_from(core_reset_from[i] + 3) && n < even_from(core_reset_to[i] + 3)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit bus_in_reset(input longint n);
    for (int i = 0; i < bus_reset_from.size(); i++) begin
      if (n >= even_from(bus_reset_from[i] + 1) + 2 && n < even_from(bus_reset_to[i] + 1) + 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // vector file
  task automatic read_vectors();
    int file;
    string line;
    string kind;
    longint a;
    longint b;
    longint c;
    logic [95:0] wide;
    logic [63:0] data64;
    logic [31:0] data32;
    int fields;
    int line_number;

    file = $fopen(vector_path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", vector_path);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%s", kind);
      case (kind)
        "end": begin
          fields = $sscanf(line, "%s %d", kind, end_cycle);
        end
        "check": begin
          fields = $sscanf(line, "%s %d", kind, check_from);
        end
        "rst_n": begin
          fields = $sscanf(line, "%s %d %d", kind, a, b);
          core_reset_from.push_back(a);
          core_reset_to.push_back(b);
        end
        "aresetn": begin
          fields = $sscanf(line, "%s %d %d", kind, a, b);
          bus_reset_from.push_back(a);
          bus_reset_to.push_back(b);
        end
        "re": begin
          fields = $sscanf(line, "%s %d %h %d %d", kind, a, data64, b, c);
          re_earliest.push_back(a);
          re_data.push_back(data64);
          re_first.push_back(b[0]);
          re_taken.push_back(c);
        end
        "ready": begin
          fields = $sscanf(line, "%s %d %d", kind, a, b);
          ready_cycle.push_back(a);
          ready_value.push_back(b[0]);
        end
        "write": begin
          fields = $sscanf(line, "%s %d %h %h %h", kind, a, b, data32, c);
          write_cycle.push_back(a);
          write_address.push_back(b[11:0]);
          write_data.push_back(data32);
          write_strobe.push_back(c[3:0]);
        end
        "read": begin
          fields = $sscanf(line, "%s %d %h", kind, a, b);
          read_cycle.push_back(a);
          read_address.push_back(b[11:0]);
        end
        "beat": begin
          fields = $sscanf(line, "%s %d %h %d", kind, a, wide, b);
          beat_cycle.push_back(a);
          beat_data.push_back(wide);
          beat_last.push_back(b[0]);
        end
        "bresp": begin
          fields = $sscanf(line, "%s %d %d", kind, a, b);
          bresp_cycle.push_back(a);
          bresp_value.push_back(b[1:0]);
        end
        "rresp": begin
          fields = $sscanf(line, "%s %d %h %d", kind, a, data32, b);
          rresp_cycle.push_back(a);
          rresp_data.push_back(data32);
          rresp_value.push_back(b[1:0]);
        end
        "irq": begin
          fields = $sscanf(line, "%s %d %d", kind, a, b);
          irq_cycle.push_back(a);
          irq_value.push_back(b[0]);
        end
        "elem_ready": begin
          fields = $sscanf(line, "%s %d %d", kind, a, b);
          elem_ready_cycle.push_back(a);
          elem_ready_value.push_back(b[0]);
        end
        "stall_limit": begin
          fields = $sscanf(line, "%s %d", kind, stall_limit);
        end
        "rate": begin
          fields = $sscanf(line, "%s %d %d %f", kind, a, b, rate_limit);
          rate_from = int'(a);
          rate_to = int'(b);
        end
        "figure": begin
          fields = $sscanf(line, "%s %d %d", kind, a, b);
          figure_from = int'(a);
          figure_to = int'(b);
        end
        default: begin
          $display("ERROR %s line %0d: unknown record %s", vector_path, line_number, kind);
          $display("BENCH FAIL %s", test_name);
          $finish;
        end
      endcase
    end
    $fclose(file);
    if (end_cycle <= 0) begin
      $display("ERROR %s gives no end cycle", vector_path);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endtask

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    longint edge_number;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 0;
    aclk = 0;
    cycle = -1;
    #(low_ns);
    edge_number = 0;
    forever begin
      cycle = edge_number;
      clk = 1;
      aclk = edge_number[0] == 1'b0;
      #(high_ns);
      clk = 0;
      #(low_ns);
      edge_number++;
    end
  end

  // stimulus for cycle n, applied after edge n
  task automatic drive(input longint n);
    bit offer;

    rst_n <= !in_window(n, core_reset_from, core_reset_to);
    aresetn <= !in_window(n, bus_reset_from, bus_reset_to);

    while (ready_next < ready_cycle.size() && ready_cycle[ready_next] <= n) begin
      llr_ready <= ready_value[ready_next];
      ready_next++;
    end

    offer = re_next < re_earliest.size() && re_earliest[re_next] <= n;
    elem_valid <= offer;
    elem_data <= offer ? re_data[re_next] : 64'd0;
    elem_first <= offer ? re_first[re_next] : 1'b0;

    // the master changes its signals on aclk edges only
    if (n[0] == 1'b0) begin
      if (aw_done && w_done) begin
        write_next++;
        aw_done = 0;
        w_done = 0;
      end
      if (write_next < write_cycle.size() && write_cycle[write_next] <= n) begin
        s_axi_awvalid <= !aw_done;
        s_axi_awaddr <= write_address[write_next];
        s_axi_wvalid <= !w_done;
        s_axi_wdata <= write_data[write_next];
        s_axi_wstrb <= write_strobe[write_next];
      end else begin
        s_axi_awvalid <= 0;
        s_axi_awaddr <= 12'd0;
        s_axi_wvalid <= 0;
        s_axi_wdata <= 32'd0;
        s_axi_wstrb <= 4'd0;
      end
      if (read_next < read_cycle.size() && read_cycle[read_next] <= n) begin
        s_axi_arvalid <= 1;
        s_axi_araddr <= read_address[read_next];
      end else begin
        s_axi_arvalid <= 0;
        s_axi_araddr <= 12'd0;
      end
    end
  endtask

  initial begin
    rst_n = 0;
    aresetn = 0;
    elem_valid = 0;
    elem_data = 64'd0;
    elem_first = 0;
    llr_ready = 0;
    s_axi_awaddr = 12'd0;
    s_axi_awvalid = 0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    scan_en = 0;
    scan_in = 16'd0;
    errors = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    end_cycle = 0;
    check_from = 0;
    stall_limit = -1;
    figure_from = -1;
    figure_to = -1;
    rate_from = -1;
    rate_to = -1;
    rate_limit = 0;
    re_next = 0;
    beat_next = 0;
    ready_next = 0;
    write_next = 0;
    read_next = 0;
    bresp_next = 0;
    rresp_next = 0;
    irq_next = 0;
    irq_expected = 0;
    elem_ready_next = 0;
    elem_ready_expected = 0;
    aw_done = 0;
    w_done = 0;
    stall_length = 0;
    stall_longest = 0;
    stall_longest_end = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    vector_path = {"tests/cases/top/", test_name, ".vec"};
    read_vectors();
    $display("%s: %0d cycles, %0d REs, %0d beats, %0d writes, %0d reads", test_name, end_cycle,
             re_earliest.size(), beat_cycle.size(), write_cycle.size(), read_cycle.size());
  end

  always @(posedge clk) begin
    if (cycle >= end_cycle) begin
      finish_run();
    end
    drive(cycle);
  end

  // outputs in cycle n, sampled mid-cycle
  always @(negedge clk) begin
    check_reset_rules();
    check_element_port();
    check_llr_port();
    if (cycle[0] == 1'b1) begin
      check_bus_port();
    end
    check_irq();
  end

  // no port completes a transfer while the logic behind it is in reset
  task automatic check_reset_rules();
    if (cycle < check_from) begin
      return;
    end
    if (core_in_reset(cycle) && (elem_ready !== 1'b0 || llr_valid !== 1'b0)) begin
      fail($sformatf("elem_ready %b, llr_valid %b while the core is in reset", elem_ready, llr_valid));
    end
    if (writes_held(cycle) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)) begin
      fail($sformatf("awready %b, wready %b while the core is in reset", s_axi_awready, s_axi_wready));
    end
    if (bus_in_reset(cycle) && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0) begin
      fail($sformatf("awready %b, wready %b, arready %b, bvalid %b, rvalid %b while the bus is in reset",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  endtask

  task automatic check_element_port();
    while (elem_ready_next < elem_ready_cycle.size() && elem_ready_cycle[elem_ready_next] <= cycle) begin
      elem_ready_expected = elem_ready_value[elem_ready_next];
      elem_ready_next++;
    end
    if (cycle >= check_from && elem_ready !== elem_ready_expected) begin
      fail($sformatf("elem_ready %b, expected %b", elem_ready, elem_ready_expected));
    end
    if (elem_valid && elem_ready) begin
      if (re_taken[re_next] != cycle) begin
        fail($sformatf("RE %0d taken, expected in cycle %0d", re_next, re_taken[re_next]));
      end
      re_next++;
    end
    if (elem_valid && !elem_ready) begin
      stall_length++;
      if (stall_length > stall_longest) begin
        stall_longest = stall_length;
        stall_longest_end = cycle;
      end
    end else begin
      stall_length = 0;
    end
  endtask

  // before cycle 6 the registers behind the port may still hold their power-up
  // values, so a handshake there is not judged
  task automatic check_llr_port();
    if (cycle >= check_from && llr_valid && llr_ready) begin
      beat_seen_cycle.push_back(cycle);
      if (beat_next >= beat_cycle.size()) begin
        fail($sformatf("unexpected beat %0d (data %h, last %0d)", beat_next, llr_data, llr_last));
      end else begin
        if (beat_cycle[beat_next] != cycle) begin
          fail($sformatf("beat %0d left the port, expected in cycle %0d", beat_next, beat_cycle[beat_next]));
        end
        if (llr_data !== beat_data[beat_next] || llr_last !== beat_last[beat_next]) begin
          fail($sformatf("beat %0d data %h last %0d, expected %h last %0d", beat_next, llr_data, llr_last,
                         beat_data[beat_next], beat_last[beat_next]));
        end
      end
      beat_next++;
    end
  endtask

  // a bus transfer completes at the aclk edge that ends odd cycle n
  task automatic check_bus_port();
    if (s_axi_awvalid && s_axi_awready) begin
      aw_done = 1;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_done = 1;
    end
    if (cycle >= check_from && s_axi_bvalid) begin
      if (bresp_next >= bresp_cycle.size()) begin
        fail($sformatf("unexpected write response %0d", s_axi_bresp));
      end else if (bresp_cycle[bresp_next] != cycle || bresp_value[bresp_next] !== s_axi_bresp) begin
        fail($sformatf("write response %0d in cycle %0d, expected %0d in cycle %0d", s_axi_bresp, cycle,
                       bresp_value[bresp_next], bresp_cycle[bresp_next]));
      end
      bresp_next++;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_next++;
    end
    if (cycle >= check_from && s_axi_rvalid) begin
      if (rresp_next >= rresp_cycle.size()) begin
        fail($sformatf("unexpected read response %h", s_axi_rdata));
      end else if (rresp_cycle[rresp_next] != cycle || rresp_value[rresp_next] !== s_axi_rresp
                   || rresp_data[rresp_next] !== s_axi_rdata) begin
        fail($sformatf("read data %h response %0d in cycle %0d, expected %h response %0d in cycle %0d", s_axi_rdata,
                       s_axi_rresp, cycle, rresp_data[rresp_next], rresp_value[rresp_next], rresp_cycle[rresp_next]));
      end
      rresp_next++;
    end
  endtask

  task automatic check_irq();
    while (irq_next < irq_cycle.size() && irq_cycle[irq_next] <= cycle) begin
      irq_expected = irq_value[irq_next];
      irq_next++;
    end
    if (cycle >= check_from && irq !== irq_expected) begin
      fail($sformatf("irq %b, expected %b", irq, irq_expected));
    end
  endtask

  task automatic finish_run();
    real element_cycles;
    real rate;

    if (re_next < re_earliest.size() && re_taken[re_next] >= 0) begin
      fail($sformatf("RE %0d of %0d was never taken, expected in cycle %0d", re_next, re_earliest.size(),
                     re_taken[re_next]));
    end
    if (beat_next < beat_cycle.size()) begin
      fail($sformatf("%0d of %0d beats left the port, next expected in cycle %0d", beat_next, beat_cycle.size(),
                     beat_cycle[beat_next]));
    end
    if (bresp_next < bresp_cycle.size()) begin
      fail($sformatf("%0d of %0d write responses seen", bresp_next, bresp_cycle.size()));
    end
    if (rresp_next < rresp_cycle.size()) begin
      fail($sformatf("%0d of %0d read responses seen", rresp_next, rresp_cycle.size()));
    end
    if (stall_limit >= 0) begin
      $display("longest wait of an offered RE %0d cycles, ending in cycle %0d (limit %0d)", stall_longest,
               stall_longest_end, stall_limit);
      if (stall_longest > stall_limit) begin
        fail($sformatf("an RE waited %0d cycles for elem_ready", stall_longest));
      end
    end
    if (rate_from >= 0) begin
      if (rate_to >= beat_seen_cycle.size()) begin
        fail($sformatf("beat %0d for the element rate never left", rate_to));
      end else begin
        rate = real'(beat_seen_cycle[rate_to] - beat_seen_cycle[rate_from]) / real'(rate_to - rate_from);
        $display("mean cycles per element from beat %0d to %0d: %.2f (limit %.2f)", rate_from, rate_to, rate,
                 rate_limit);
        if (rate > rate_limit) begin
          fail($sformatf("%.2f cycles per element, more than %.2f", rate, rate_limit));
        end
      end
    end
    if (figure_to > figure_from && figure_from >= 0 && figure_to < beat_seen_cycle.size()) begin
      element_cycles = real'(beat_seen_cycle[figure_to] - beat_seen_cycle[figure_from]) / real'(figure_to - figure_from);
      $display("FIGURE element_cycles %.2f", element_cycles);
    end
    $display("%s: %0d REs taken, %0d beats, %0d write and %0d read responses, %0d errors", test_name, re_next,
             beat_next, bresp_next, rresp_next, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

endmodule

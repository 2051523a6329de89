module mld_input_buffer (
  input  logic        clk,
  input  logic        rst_core,
  input  logic [63:0] elem_data,
  input  logic        elem_valid,
  input  logic        elem_first,
  output logic        elem_ready,
  input  logic        consume,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_first,
  output logic        head_opener,
  output logic        fresh,
  output logic        fresh_first,
  input  logic        fresh_opener
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready;
  logic        accept;
  logic [63:0] second_data;
  logic        second_first;
  logic [63:0] head_taken_data;
  logic        head_taken_first;
  logic [63:0] head_kept_data;
  logic        head_kept_first;
  logic        head_opener_held;
  logic        second_opener_held;
  logic        second_opener;

  // no transfer completes while the core is in reset
  assign elem_ready = ready && !rst_core;
  assign accept = elem_valid && elem_ready;
  assign head_valid = count != 2'd0;

  always_comb begin
    count_next = count;
    if (accept && !consume) begin
      count_next = count + 2'd1;
    end
    if (consume && !accept) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      count <= 2'd0;
      ready <= 1'b0;
      fresh <= 1'b0;
    end else begin
      count <= count_next;
      ready <= count_next != 2'd2;
      fresh <= accept;
    end
  end

  // both entries load the port even with no RE offered, since an entry that is not counted is
  // never read; consume, which is late, drives only the last multiplexer of the head
  assign head_taken_data = count == 2'd2 ? second_data : elem_data;
  assign head_taken_first = count == 2'd2 ? second_first : elem_first;
  assign head_kept_data = count == 2'd0 ? elem_data : head_data;
  assign head_kept_first = count == 2'd0 ? elem_first : head_first;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      head_first <= 1'b0;
      second_first <= 1'b0;
    end else begin
      head_first <= consume ? head_taken_first : head_kept_first;
      if (count == 2'd1) begin
        second_first <= elem_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_data <= consume ? head_taken_data : head_kept_data;
    if (count == 2'd1) begin
      second_data <= elem_data;
    end
  end

  // opener flags
  // the RE taken at the last edge is decided in this cycle from registers alone, so that no port
  // input reaches the wide enables behind the decision; its flag is held from the next edge on
  assign fresh_first = count == 2'd2 ? second_first : head_first;
  assign head_opener = fresh && count == 2'd1 ? fresh_opener : head_opener_held;
  assign second_opener = fresh && count == 2'd2 ? fresh_opener : second_opener_held;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      head_opener_held <= 1'b0;
      second_opener_held <= 1'b0;
    end else begin
      head_opener_held <= consume ? count == 2'd2 && second_opener : head_opener;
      second_opener_held <= second_opener;
    end
  end

endmodule

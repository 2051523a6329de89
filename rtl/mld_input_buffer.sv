module mld_input_buffer (
  input  logic        clk,
  input  logic        rst_core,
  input  logic [63:0] elem_data,
  input  logic        elem_valid,
  input  logic        elem_first,
  input  logic        elem_opener,
  output logic        elem_ready,
  output logic        elem_taken,
  input  logic        consume,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_first,
  output logic        head_opener
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready;
  logic        accept;
  logic [63:0] second_data;
  logic        second_first;
  logic        second_opener;
  logic [63:0] head_taken_data;
  logic        head_taken_first;
  logic [63:0] head_kept_data;
  logic        head_kept_first;
  logic        head_taken_opener;
  logic        head_kept_opener;

  // no transfer completes while the core is in reset
  assign elem_ready = ready && !rst_core;
  assign accept = elem_valid && elem_ready;
  assign elem_taken = accept;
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
    end else begin
      count <= count_next;
      ready <= count_next != 2'd2;
    end
  end

  // both entries load the port even with no RE offered, since an entry that is not counted is
  // never read; consume, which is late, drives only the last multiplexer of the head
  assign head_taken_data = count == 2'd2 ? second_data : elem_data;
  assign head_taken_first = count == 2'd2 ? second_first : elem_first;
  assign head_kept_data = count == 2'd0 ? elem_data : head_data;
  assign head_kept_first = count == 2'd0 ? elem_first : head_first;
  assign head_taken_opener = count == 2'd2 ? second_opener : elem_opener;
  assign head_kept_opener = count == 2'd0 ? elem_opener : head_opener;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      head_first <= 1'b0;
      second_first <= 1'b0;
      head_opener <= 1'b0;
      second_opener <= 1'b0;
    end else begin
      head_first <= consume ? head_taken_first : head_kept_first;
      head_opener <= consume ? head_taken_opener : head_kept_opener;
      if (count == 2'd1) begin
        second_first <= elem_first;
        second_opener <= elem_opener;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_data <= consume ? head_taken_data : head_kept_data;
    if (count == 2'd1) begin
      second_data <= elem_data;
    end
  end

endmodule

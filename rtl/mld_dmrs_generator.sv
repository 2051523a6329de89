module mld_dmrs_generator (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        activate,
  input  logic        symbol_end,
  input  logic        comb_taken,
  input  logic [8:0]  act_first_rb,
  input  logic [15:0] act_n_id,
  input  logic [4:0]  act_slot_number,
  input  logic [13:0] act_dmrs_mask,
  output logic [1:0]  chip,
  output logic        ready_set,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    PRODUCT,
    LOAD,
    ADVANCE,
    RUN
  } state_t;

  state_t      state;
  logic [13:0] symbols_left;
  logic [3:0]  symbol;
  logic [8:0]  cinit_factor;
  logic [13:0] product_low;
  logic [8:0]  product_high;
  logic [12:0] identity_copy;
  logic [13:0] identity_odd;
  logic [30:0] c_init;
  logic [12:0] advance_left;
  logic        long_step;
  logic        short_step;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic [15:0] x1_new;
  logic [15:0] x2_new;

  // next symbol of the mask
  always_comb begin
    symbol = 4'd0;
    for (int i = 13; i >= 0; i--) begin
      if (symbols_left[i]) begin
        symbol = 4'(i);
      end
    end
  end

  // per symbol: select it, form c_init, advance 1600 + 12*first_rb bits, then wait for its REs
  always_ff @(posedge clk) begin
    if (rst_core) begin
      state <= IDLE;
      symbols_left <= '0;
      advance_left <= '0;
    end else if (activate) begin
      state <= SELECT;
      symbols_left <= act_dmrs_mask;
    end else if (symbol_end) begin
      state <= SELECT;
    end else begin
      case (state)
        SELECT: begin
          if (symbols_left == '0) begin
            state <= IDLE;
          end else begin
            state <= PRODUCT;
          end
          symbols_left[symbol] <= 1'b0;
        end
        PRODUCT: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= ADVANCE;
          advance_left <= 13'd1600 + {act_first_rb, 3'd0} + {1'b0, act_first_rb, 2'd0};
        end
        ADVANCE: begin
          if (long_step) begin
            advance_left <= advance_left - 13'd16;
          end else if (short_step) begin
            advance_left <= advance_left - 13'd2;
          end else begin
            state <= RUN;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // c_init = 2^17 * (14*slot + l + 1) * (2*n_id + 1) + 2*n_id, mod 2^31; n_id copied next to the multipliers
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      cinit_factor <= 9'(14 * act_slot_number) + 9'(symbol) + 9'd1;
      identity_copy <= act_n_id[12:0];
    end
    if (state == PRODUCT) begin
      product_low <= 14'(cinit_factor[4:0] * identity_odd);
      product_high <= 9'(cinit_factor[8:5] * identity_odd[8:0]);
    end
  end

  assign identity_odd = {identity_copy, 1'b1};
  assign c_init = {product_low + {product_high, 5'd0}, act_n_id, 1'b0};

  // next sixteen bits of both sequences, all from the current state
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      x1_new[i] = x1[i + 3] ^ x1[i];
      x2_new[i] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i];
    end
  end

  assign long_step = advance_left[12:4] != '0;
  assign short_step = advance_left[3:0] != '0;

  always_comb begin
    x1_next = x1;
    x2_next = x2;
    if (state == LOAD) begin
      x1_next = 31'd1;
      x2_next = c_init;
    end else if (state == ADVANCE && long_step) begin
      x1_next = {x1_new, x1[30:16]};
      x2_next = {x2_new, x2[30:16]};
    end else if ((state == ADVANCE && short_step) || (state == RUN && comb_taken)) begin
      x1_next = {x1_new[1:0], x1[30:2]};
      x2_next = {x2_new[1:0], x2[30:2]};
    end
  end

  // c(n) and c(n+1) come from a register of their own, since they fan out to every despread part
  always_ff @(posedge clk) begin
    x1 <= x1_next;
    x2 <= x2_next;
    chip <= x1_next[1:0] ^ x2_next[1:0];
  end

  assign ready_set = state == ADVANCE && !long_step && !short_step && !activate;
  assign busy = state == SELECT || state == PRODUCT || state == LOAD || state == ADVANCE;

endmodule

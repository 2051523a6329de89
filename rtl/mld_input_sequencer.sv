module mld_input_sequencer (
  input  logic         clk,
  input  logic         rst_core,
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic         head_first,
  input  logic         head_opener,
  output logic         consume,
  input  logic         next_ctx_busy,
  input  logic [8:0]   opened_last_k,
  input  logic [13:0]  opened_dmrs_mask,
  input  logic [13:0]  opened_data_mask,
  output logic         activate,
  output logic         next_bank,
  output logic         slot_active,
  output logic         event_misplaced_first,
  output logic         event_missed_slot,
  output logic         dm_valid,
  input  logic         dm_ready,
  output logic [63:0]  dm_re,
  output logic [8:0]   dm_k,
  output logic [3:0]   dm_symbol,
  output logic         dm_bank,
  output logic         dm_measure,
  output logic         dm_end,
  input  logic         est_done,
  output logic         wr_valid,
  output logic [9:0]   wr_word,
  output logic [127:0] wr_data,
  input  logic         word_freed,
  input  logic [11:0]  done_elements,
  output logic [10:0]  limit
);

  logic [3:0]  in_symbol;
  logic [8:0]  in_k;
  logic [8:0]  in_last_k;
  logic [13:0] in_dmrs;
  logic [13:0] in_data;
  logic        first_dmrs;
  logic [63:0] even_re;
  logic [10:0] wp;
  logic [10:0] wp_next;
  logic [10:0] wp_advanced;
  logic [10:0] wp_after_head;
  logic [10:0] ring_words;
  logic [10:0] ring_words_next;
  logic [10:0] ring_words_up;
  logic [10:0] ring_words_down;
  logic        ring_full;
  logic        k_first;
  logic        k_last;
  logic        k_next_last;
  logic        est_busy;
  logic        tail;
  logic [10:0] boundary;
  logic [10:0] mark0;
  logic [10:0] mark1;
  logic [1:0]  bank_wait;
  logic [1:0]  bank_release;
  logic        set_mark;
  logic        misplaced_pulse;
  logic        missed_pulse;
  logic        dm_free;
  logic        first_position;
  logic        dm_load;
  logic        wr_load;
  logic        missed;
  logic        taken;
  logic        misplaced;
  logic        symbol_start;
  logic        symbol_end;
  logic        slot_end;
  logic        last_dmrs;

  assign dm_free = !dm_valid || dm_ready;
  assign ring_full = ring_words == 11'd1024;
  assign first_position = in_symbol == 4'd0 && k_first;
  assign last_dmrs = in_dmrs[13:1] == 13'd0;

  // what happens to the head RE
  always_comb begin
    consume = 1'b0;
    activate = 1'b0;
    missed = 1'b0;
    dm_load = 1'b0;
    wr_load = 1'b0;
    if (head_valid && !slot_active) begin
      if (head_opener) begin
        // the estimator still reads act_* while it finishes a symbol
        activate = !next_ctx_busy && !est_busy;
      end else begin
        consume = 1'b1;
        missed = head_first;
      end
    end else if (head_valid) begin
      if (in_dmrs[0]) begin
        if (k_first) begin
          // one symbol in estimation at a time, into a released bank
          dm_load = dm_free && !est_busy && !bank_wait[next_bank];
        end else begin
          dm_load = dm_free;
        end
        consume = dm_load;
      end else if (in_data[0] && in_k[0]) begin
        wr_load = !ring_full;
        consume = wr_load;
      end else begin
        consume = 1'b1;
      end
    end
  end

  assign taken = consume && slot_active;
  assign misplaced = taken && head_first && !first_position;
  assign symbol_start = dm_load && k_first;
  assign symbol_end = taken && k_last;
  assign slot_end = symbol_end && in_symbol == 4'd13;

  // increments formed from the registers, so that wr_load only selects
  assign wp_advanced = wp + 11'd1;
  assign wp_next = wr_load ? wp_advanced : wp;

  // wp once the head RE is taken, where it is a DMRS RE or the slot's last RE
  assign wp_after_head = in_data[0] && !in_dmrs[0] ? wp_advanced : wp;
  assign ring_words_up = ring_words + 11'd1;
  assign ring_words_down = ring_words - 11'd1;
  assign k_next_last = in_k + 9'd1 == in_last_k;

  always_comb begin
    case ({wr_load, word_freed})
      2'b10: ring_words_next = ring_words_up;
      2'b01: ring_words_next = ring_words_down;
      default: ring_words_next = ring_words;
    endcase
  end

  // slot and symbol position; k_first and k_last hold in_k == 0 and in_k == in_last_k
  always_ff @(posedge clk) begin
    if (rst_core) begin
      slot_active <= 1'b0;
      in_symbol <= 4'd0;
      in_k <= 9'd0;
      in_last_k <= 9'd0;
      in_dmrs <= 14'd0;
      in_data <= 14'd0;
      k_first <= 1'b1;
      k_last <= 1'b1;
    end else if (activate) begin
      slot_active <= 1'b1;
      in_symbol <= 4'd0;
      in_k <= 9'd0;
      in_last_k <= opened_last_k;
      in_dmrs <= opened_dmrs_mask;
      in_data <= opened_data_mask;
      k_first <= 1'b1;
      k_last <= opened_last_k == 9'd0;
    end else if (symbol_end) begin
      slot_active <= !slot_end;
      in_symbol <= in_symbol + 4'd1;
      in_k <= 9'd0;
      in_dmrs <= in_dmrs >> 1;
      in_data <= in_data >> 1;
      k_first <= 1'b1;
      k_last <= in_last_k == 9'd0;
    end else if (taken) begin
      in_k <= in_k + 9'd1;
      k_first <= &in_k;
      k_last <= k_next_last;
    end
  end

  // grid write, one word per subcarrier pair; the word and its address load in every cycle,
  // since the macro samples them only in the cycle after wr_load
  always_ff @(posedge clk) begin
    if (!in_k[0]) begin
      even_re <= head_data;
    end
    wr_word <= wp[9:0];
    wr_data <= {head_data, even_re};
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      wr_valid <= 1'b0;
      wp <= 11'd0;
      ring_words <= 11'd0;
    end else begin
      wr_valid <= wr_load;
      wp <= wp_next;
      ring_words <= ring_words_next;
    end
  end

  // estimator stream
  always_ff @(posedge clk) begin
    if (rst_core) begin
      dm_valid <= 1'b0;
      dm_bank <= 1'b0;
      dm_measure <= 1'b0;
      first_dmrs <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      if (activate) begin
        first_dmrs <= 1'b1;
      end
      if (dm_load) begin
        dm_valid <= 1'b1;
      end else if (dm_ready) begin
        dm_valid <= 1'b0;
      end
      if (symbol_start) begin
        dm_bank <= next_bank;
        dm_measure <= first_dmrs;
        first_dmrs <= 1'b0;
        next_bank <= !next_bank;
      end
    end
  end

  // the RE and its position load whenever the register is free, so that the wide enable does not
  // wait for dm_load; the estimator reads them only with dm_valid
  always_ff @(posedge clk) begin
    if (rst_core) begin
      dm_k <= 9'd0;
      dm_symbol <= 4'd0;
      dm_end <= 1'b0;
    end else if (dm_free) begin
      dm_k <= in_k;
      dm_symbol <= in_symbol;
      dm_end <= k_last;
    end
  end

  always_ff @(posedge clk) begin
    if (dm_free) begin
      dm_re <= head_data;
    end
  end

  // readable limit of the ring
  always_ff @(posedge clk) begin
    if (rst_core) begin
      est_busy <= 1'b0;
      tail <= 1'b0;
      boundary <= 11'd0;
      limit <= 11'd0;
    end else begin
      if (tail && (!est_busy || est_done)) begin
        limit <= wp_next;
      end else if (est_done) begin
        limit <= boundary;
      end
      if (symbol_start) begin
        est_busy <= 1'b1;
      end else if (est_done) begin
        est_busy <= 1'b0;
      end
      if (symbol_start) begin
        tail <= last_dmrs;
        if (!last_dmrs) begin
          boundary <= wp_after_head;
        end
      end else if (slot_end) begin
        tail <= 1'b0;
        boundary <= wp_after_head;
      end
    end
  end

  // channel bank release
  assign set_mark = (symbol_start && !first_dmrs) || slot_end;
  assign bank_release[0] = done_elements == {mark0, 1'b0};
  assign bank_release[1] = done_elements == {mark1, 1'b0};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      mark0 <= 11'd0;
      mark1 <= 11'd0;
      bank_wait <= 2'b00;
    end else begin
      bank_wait <= bank_wait & ~bank_release;
      if (set_mark) begin
        bank_wait[!next_bank] <= 1'b1;
        if (next_bank) begin
          mark0 <= wp_after_head;
        end else begin
          mark1 <= wp_after_head;
        end
      end
    end
  end

  // events, stretched to two cycles for the bus clock
  always_ff @(posedge clk) begin
    if (rst_core) begin
      misplaced_pulse <= 1'b0;
      missed_pulse <= 1'b0;
      event_misplaced_first <= 1'b0;
      event_missed_slot <= 1'b0;
    end else begin
      misplaced_pulse <= misplaced;
      missed_pulse <= missed;
      event_misplaced_first <= misplaced || misplaced_pulse;
      event_missed_slot <= missed || missed_pulse;
    end
  end

endmodule

module mld_slot_control (
  input  logic        clk,
  input  logic        rst_core,
  input  logic [4:0]  cfg_n_rb,
  input  logic [8:0]  cfg_first_rb,
  input  logic        cfg_qam256,
  input  logic [13:0] cfg_dmrs_mask,
  input  logic [13:0] cfg_data_mask,
  input  logic [15:0] cfg_n_id,
  input  logic [4:0]  cfg_slot_number,
  input  logic [7:0]  cfg_llr_scale,
  input  logic [31:0] cfg_noise_override,
  input  logic        cfg_noise_override_en,
  input  logic        start_toggle,
  input  logic        bus_in_reset,
  input  logic        fresh,
  input  logic        fresh_first,
  output logic        fresh_opener,
  input  logic        activate,
  input  logic        next_bank,
  input  logic        ob_push,
  input  logic        ob_last,
  input  logic        ob_ctx,
  output logic        start_pending,
  output logic [8:0]  opened_last_k,
  output logic [13:0] opened_dmrs_mask,
  output logic [13:0] opened_data_mask,
  output logic        next_ctx_busy,
  output logic        act_valid,
  output logic        act_ctx,
  output logic [4:0]  act_n_rb,
  output logic [8:0]  act_first_rb,
  output logic [15:0] act_n_id,
  output logic [4:0]  act_slot_number,
  output logic [13:0] act_dmrs_mask,
  output logic [7:0]  act_llr_scale,
  output logic [31:0] act_noise_override,
  output logic        act_noise_override_en,
  output logic [1:0]  ctx_qam256,
  output logic [1:0]  ctx_base,
  output logic [17:0] ctx_last_k,
  output logic [27:0] ctx_dmrs_mask,
  output logic [27:0] ctx_data_mask
);

  logic        toggle_copy;
  logic        start_seen;
  logic        next_ctx;
  logic [1:0]  ctx_busy;
  logic [1:0]  ctx_release;
  logic [8:0]  cfg_last_k;
  logic        opening;
  logic        port_open;
  logic [11:0] port_left;
  logic [11:0] left_after_first;
  logic [4:0]  pending_n_rb;
  logic [8:0]  pending_first_rb;
  logic        pending_qam256;
  logic [15:0] pending_n_id;
  logic [4:0]  pending_slot_number;
  logic [7:0]  pending_llr_scale;
  logic [31:0] pending_noise_override;
  logic        pending_noise_override_en;
  logic [8:0]  pending_last_k;
  logic [13:0] pending_dmrs_mask;
  logic [13:0] pending_data_mask;
  logic [4:0]  bound_n_rb;
  logic [8:0]  bound_first_rb;
  logic        bound_qam256;
  logic [15:0] bound_n_id;
  logic [4:0]  bound_slot_number;
  logic [7:0]  bound_llr_scale;
  logic [31:0] bound_noise_override;
  logic        bound_noise_override_en;
  logic [13:0] bound_dmrs_mask;
  logic [13:0] bound_data_mask;
  logic [8:0]  bound_last_k;
  logic [4:0]  opened_n_rb;
  logic [8:0]  opened_first_rb;
  logic        opened_qam256;
  logic [15:0] opened_n_id;
  logic [4:0]  opened_slot_number;
  logic [7:0]  opened_llr_scale;
  logic [31:0] opened_noise_override;
  logic        opened_noise_override_en;

  assign start_seen = start_toggle != toggle_copy;
  assign cfg_last_k = {cfg_n_rb, 3'b000} + {1'b0, cfg_n_rb, 2'b00} - 9'd1;
  assign next_ctx_busy = ctx_busy[next_ctx];
  assign ctx_release[0] = ob_push && ob_last && !ob_ctx;
  assign ctx_release[1] = ob_push && ob_last && ob_ctx;

  // a first RE taken at the port with no slot open binds the pending start to its slot in the next
  // cycle, so that the slot no longer depends on the bus domain however long the RE then waits
  assign port_open = port_left != 12'd0;
  assign fresh_opener = fresh_first && !port_open && start_pending && !bus_in_reset;
  assign opening = fresh && fresh_opener;
  assign left_after_first = {pending_last_k, 3'b000} + {1'b0, pending_last_k, 2'b00} + {2'b00, pending_last_k, 1'b0} + 12'd13;

  // the slot opened in this cycle takes its configuration from the pending set, as the bound set loads
  assign opened_n_rb = opening ? pending_n_rb : bound_n_rb;
  assign opened_first_rb = opening ? pending_first_rb : bound_first_rb;
  assign opened_qam256 = opening ? pending_qam256 : bound_qam256;
  assign opened_dmrs_mask = opening ? pending_dmrs_mask : bound_dmrs_mask;
  assign opened_data_mask = opening ? pending_data_mask : bound_data_mask;
  assign opened_n_id = opening ? pending_n_id : bound_n_id;
  assign opened_slot_number = opening ? pending_slot_number : bound_slot_number;
  assign opened_llr_scale = opening ? pending_llr_scale : bound_llr_scale;
  assign opened_noise_override = opening ? pending_noise_override : bound_noise_override;
  assign opened_noise_override_en = opening ? pending_noise_override_en : bound_noise_override_en;
  assign opened_last_k = opening ? pending_last_k : bound_last_k;

  // pending set
  always_ff @(posedge clk) begin
    if (rst_core || bus_in_reset) begin
      toggle_copy <= start_toggle;
    end else if (start_seen) begin
      toggle_copy <= start_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core || bus_in_reset) begin
      start_pending <= 1'b0;
    end else if (start_seen) begin
      start_pending <= 1'b1;
    end else if (opening) begin
      start_pending <= 1'b0;
    end
  end

  // REs of the open slot still to come at the port
  always_ff @(posedge clk) begin
    if (rst_core) begin
      port_left <= 12'd0;
    end else if (opening) begin
      port_left <= left_after_first;
    end else if (fresh && port_open) begin
      port_left <= port_left - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      pending_n_rb <= 5'd0;
      pending_first_rb <= 9'd0;
      pending_qam256 <= 1'b0;
      pending_dmrs_mask <= 14'd0;
      pending_data_mask <= 14'd0;
      pending_n_id <= 16'd0;
      pending_slot_number <= 5'd0;
      pending_llr_scale <= 8'd0;
      pending_noise_override <= 32'd0;
      pending_noise_override_en <= 1'b0;
      pending_last_k <= 9'd0;
    end else if (start_seen && !bus_in_reset) begin
      pending_n_rb <= cfg_n_rb;
      pending_first_rb <= cfg_first_rb;
      pending_qam256 <= cfg_qam256;
      pending_dmrs_mask <= cfg_dmrs_mask;
      pending_data_mask <= cfg_data_mask;
      pending_n_id <= cfg_n_id;
      pending_slot_number <= cfg_slot_number;
      pending_llr_scale <= cfg_llr_scale;
      pending_noise_override <= cfg_noise_override;
      pending_noise_override_en <= cfg_noise_override_en;
      pending_last_k <= cfg_last_k;
    end
  end

  // bound set of the slot whose first RE has been taken
  always_ff @(posedge clk) begin
    if (rst_core) begin
      bound_n_rb <= 5'd0;
      bound_first_rb <= 9'd0;
      bound_qam256 <= 1'b0;
      bound_dmrs_mask <= 14'd0;
      bound_data_mask <= 14'd0;
      bound_n_id <= 16'd0;
      bound_slot_number <= 5'd0;
      bound_llr_scale <= 8'd0;
      bound_noise_override <= 32'd0;
      bound_noise_override_en <= 1'b0;
      bound_last_k <= 9'd0;
    end else if (opening) begin
      bound_n_rb <= pending_n_rb;
      bound_first_rb <= pending_first_rb;
      bound_qam256 <= pending_qam256;
      bound_dmrs_mask <= pending_dmrs_mask;
      bound_data_mask <= pending_data_mask;
      bound_n_id <= pending_n_id;
      bound_slot_number <= pending_slot_number;
      bound_llr_scale <= pending_llr_scale;
      bound_noise_override <= pending_noise_override;
      bound_noise_override_en <= pending_noise_override_en;
      bound_last_k <= pending_last_k;
    end
  end

  // estimator copy of the active slot
  always_ff @(posedge clk) begin
    if (rst_core) begin
      act_valid <= 1'b0;
      act_ctx <= 1'b0;
      act_n_rb <= 5'd0;
      act_first_rb <= 9'd0;
      act_n_id <= 16'd0;
      act_slot_number <= 5'd0;
      act_dmrs_mask <= 14'd0;
      act_llr_scale <= 8'd0;
      act_noise_override <= 32'd0;
      act_noise_override_en <= 1'b0;
    end else begin
      act_valid <= activate;
      if (activate) begin
        act_ctx <= next_ctx;
        act_n_rb <= opened_n_rb;
        act_first_rb <= opened_first_rb;
        act_n_id <= opened_n_id;
        act_slot_number <= opened_slot_number;
        act_dmrs_mask <= opened_dmrs_mask;
        act_llr_scale <= opened_llr_scale;
        act_noise_override <= opened_noise_override;
        act_noise_override_en <= opened_noise_override_en;
      end
    end
  end

  // slot contexts
  always_ff @(posedge clk) begin
    if (rst_core) begin
      next_ctx <= 1'b0;
      ctx_busy <= 2'b00;
      ctx_qam256 <= 2'b00;
      ctx_base <= 2'b00;
      ctx_last_k <= 18'd0;
      ctx_dmrs_mask <= 28'd0;
      ctx_data_mask <= 28'd0;
    end else begin
      ctx_busy <= ctx_busy & ~ctx_release;
      if (activate)
        next_ctx <= !next_ctx;
      for (int ctx = 0; ctx < 2; ctx++) begin
        if (activate && next_ctx == ctx) begin
          ctx_busy[ctx] <= 1'b1;
          ctx_qam256[ctx] <= opened_qam256;
          ctx_base[ctx] <= next_bank;
          ctx_last_k[ctx * 9 +: 9] <= opened_last_k;
          ctx_dmrs_mask[ctx * 14 +: 14] <= opened_dmrs_mask;
          ctx_data_mask[ctx * 14 +: 14] <= opened_data_mask;
        end
      end
    end
  end

endmodule

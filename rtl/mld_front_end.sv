module mld_front_end (
  input  logic         clk,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic [63:0]  elem_data,
  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic         elem_first,
  input  logic [4:0]   cfg_n_rb,
  input  logic [8:0]   cfg_first_rb,
  input  logic         cfg_qam256,
  input  logic [13:0]  cfg_dmrs_mask,
  input  logic [13:0]  cfg_data_mask,
  input  logic [15:0]  cfg_n_id,
  input  logic [4:0]   cfg_slot_number,
  input  logic [7:0]   cfg_llr_scale,
  input  logic [31:0]  cfg_noise_override,
  input  logic         cfg_noise_override_en,
  input  logic         start_toggle,
  input  logic         bus_in_reset,
  output logic         start_pending,
  output logic         slot_active,
  output logic         event_misplaced_first,
  output logic         event_missed_slot,
  output logic [31:0]  noise_measured,
  output logic         el_valid,
  input  logic         el_ready,
  output logic [63:0]  el_y,
  output logic [127:0] el_h,
  output logic         el_ctx,
  output logic         el_last,
  output logic [1:0]   ctx_qam256,
  output logic [23:0]  ctx_weight0,
  output logic [23:0]  ctx_weight1,
  input  logic         ob_push,
  input  logic         ob_last,
  input  logic         ob_ctx
);

  logic         head_valid;
  logic [63:0]  head_data;
  logic         head_first;
  logic         head_opener;
  logic         fresh;
  logic         fresh_first;
  logic         fresh_opener;
  logic         consume;
  logic         activate;
  logic         next_bank;
  logic         next_ctx_busy;
  logic [8:0]   opened_last_k;
  logic [13:0]  opened_dmrs_mask;
  logic [13:0]  opened_data_mask;
  logic [1:0]   ctx_base;
  logic [17:0]  ctx_last_k;
  logic [27:0]  ctx_dmrs_mask;
  logic [27:0]  ctx_data_mask;

  logic         act_valid;
  logic         act_ctx;
  logic [4:0]   act_n_rb;
  logic [8:0]   act_first_rb;
  logic [15:0]  act_n_id;
  logic [4:0]   act_slot_number;
  logic [13:0]  act_dmrs_mask;
  logic [7:0]   act_llr_scale;
  logic [31:0]  act_noise_override;
  logic         act_noise_override_en;
  logic         dm_valid;
  logic         dm_ready;
  logic [63:0]  dm_re;
  logic [8:0]   dm_k;
  logic [3:0]   dm_symbol;
  logic         dm_bank;
  logic         dm_measure;
  logic         dm_end;
  logic         cw_valid;
  logic         cw_bank;
  logic [7:0]   cw_addr;
  logic [127:0] cw_data;
  logic         est_done;

  logic         wr_valid;
  logic [9:0]   wr_word;
  logic [127:0] wr_data;
  logic [10:0]  limit;
  logic [11:0]  done_elements;
  logic         grid_read;
  logic [9:0]   grid_word;
  logic [1:0]   grid_select;
  logic [127:0] grid_rdata;
  logic [1:0]   channel_read;
  logic [7:0]   channel_address;
  logic [127:0] channel_rdata0;
  logic [127:0] channel_rdata1;
  logic         capture_grid;
  logic [1:0]   capture_channel;
  logic         frequency0;
  logic         frequency1;
  logic         combine;
  logic         push;
  logic         element_odd;
  logic         element_both;
  logic         element_bank;
  logic         element_ctx;
  logic         element_last;

  mld_input_buffer u_input_buffer (
    .clk(clk),
    .rst_core(rst_core),
    .elem_data(elem_data),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .elem_ready(elem_ready),
    .consume(consume),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_first(head_first),
    .head_opener(head_opener),
    .fresh(fresh),
    .fresh_first(fresh_first),
    .fresh_opener(fresh_opener)
  );

  mld_slot_control u_slot_control (
    .clk(clk),
    .rst_core(rst_core),
    .cfg_n_rb(cfg_n_rb),
    .cfg_first_rb(cfg_first_rb),
    .cfg_qam256(cfg_qam256),
    .cfg_dmrs_mask(cfg_dmrs_mask),
    .cfg_data_mask(cfg_data_mask),
    .cfg_n_id(cfg_n_id),
    .cfg_slot_number(cfg_slot_number),
    .cfg_llr_scale(cfg_llr_scale),
    .cfg_noise_override(cfg_noise_override),
    .cfg_noise_override_en(cfg_noise_override_en),
    .start_toggle(start_toggle),
    .bus_in_reset(bus_in_reset),
    .fresh(fresh),
    .fresh_first(fresh_first),
    .fresh_opener(fresh_opener),
    .activate(activate),
    .next_bank(next_bank),
    .ob_push(ob_push),
    .ob_last(ob_last),
    .ob_ctx(ob_ctx),
    .start_pending(start_pending),
    .opened_last_k(opened_last_k),
    .opened_dmrs_mask(opened_dmrs_mask),
    .opened_data_mask(opened_data_mask),
    .next_ctx_busy(next_ctx_busy),
    .act_valid(act_valid),
    .act_ctx(act_ctx),
    .act_n_rb(act_n_rb),
    .act_first_rb(act_first_rb),
    .act_n_id(act_n_id),
    .act_slot_number(act_slot_number),
    .act_dmrs_mask(act_dmrs_mask),
    .act_llr_scale(act_llr_scale),
    .act_noise_override(act_noise_override),
    .act_noise_override_en(act_noise_override_en),
    .ctx_qam256(ctx_qam256),
    .ctx_base(ctx_base),
    .ctx_last_k(ctx_last_k),
    .ctx_dmrs_mask(ctx_dmrs_mask),
    .ctx_data_mask(ctx_data_mask)
  );

  mld_input_sequencer u_input_sequencer (
    .clk(clk),
    .rst_core(rst_core),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_first(head_first),
    .head_opener(head_opener),
    .consume(consume),
    .next_ctx_busy(next_ctx_busy),
    .opened_last_k(opened_last_k),
    .opened_dmrs_mask(opened_dmrs_mask),
    .opened_data_mask(opened_data_mask),
    .activate(activate),
    .next_bank(next_bank),
    .slot_active(slot_active),
    .event_misplaced_first(event_misplaced_first),
    .event_missed_slot(event_missed_slot),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_re(dm_re),
    .dm_k(dm_k),
    .dm_symbol(dm_symbol),
    .dm_bank(dm_bank),
    .dm_measure(dm_measure),
    .dm_end(dm_end),
    .est_done(est_done),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .word_freed(capture_grid),
    .done_elements(done_elements),
    .limit(limit)
  );

  mld_dmrs_estimator u_dmrs_estimator (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .act_valid(act_valid),
    .act_ctx(act_ctx),
    .act_n_rb(act_n_rb),
    .act_first_rb(act_first_rb),
    .act_n_id(act_n_id),
    .act_slot_number(act_slot_number),
    .act_dmrs_mask(act_dmrs_mask),
    .act_llr_scale(act_llr_scale),
    .act_noise_override(act_noise_override),
    .act_noise_override_en(act_noise_override_en),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_re(dm_re),
    .dm_k(dm_k),
    .dm_symbol(dm_symbol),
    .dm_bank(dm_bank),
    .dm_measure(dm_measure),
    .dm_end(dm_end),
    .cw_valid(cw_valid),
    .cw_bank(cw_bank),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .est_done(est_done),
    .est_bank(),
    .ctx_weight0(ctx_weight0),
    .ctx_weight1(ctx_weight1),
    .noise_measured(noise_measured)
  );

  mld_grid_memory u_grid_memory (
    .clk(clk),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .rd_valid(grid_read),
    .rd_word(grid_word),
    .rd_select(grid_select),
    .rdata(grid_rdata)
  );

  mld_channel_memory u_channel_memory (
    .clk(clk),
    .cw_valid(cw_valid),
    .cw_bank(cw_bank),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .rd_valid(channel_read),
    .rd_address(channel_address),
    .rdata0(channel_rdata0),
    .rdata1(channel_rdata1)
  );

  mld_grid_reader u_grid_reader (
    .clk(clk),
    .rst_core(rst_core),
    .limit(limit),
    .wr_valid(wr_valid),
    .wr_macro(wr_word[1:0]),
    .el_valid(el_valid),
    .el_ready(el_ready),
    .ctx_base(ctx_base),
    .ctx_last_k(ctx_last_k),
    .ctx_dmrs_mask(ctx_dmrs_mask),
    .ctx_data_mask(ctx_data_mask),
    .grid_read(grid_read),
    .grid_word(grid_word),
    .grid_select(grid_select),
    .channel_read(channel_read),
    .channel_address(channel_address),
    .capture_grid(capture_grid),
    .capture_channel(capture_channel),
    .frequency0(frequency0),
    .frequency1(frequency1),
    .combine(combine),
    .push(push),
    .element_odd(element_odd),
    .element_both(element_both),
    .element_bank(element_bank),
    .element_ctx(element_ctx),
    .element_last(element_last),
    .done_elements(done_elements)
  );

  mld_interp_datapath u_interp_datapath (
    .clk(clk),
    .rst_core(rst_core),
    .grid_rdata(grid_rdata),
    .channel_rdata0(channel_rdata0),
    .channel_rdata1(channel_rdata1),
    .capture_grid(capture_grid),
    .capture_channel(capture_channel),
    .frequency0(frequency0),
    .frequency1(frequency1),
    .combine(combine),
    .push(push),
    .element_odd(element_odd),
    .element_both(element_both),
    .element_bank(element_bank),
    .element_ctx(element_ctx),
    .element_last(element_last),
    .el_valid(el_valid),
    .el_ready(el_ready),
    .el_y(el_y),
    .el_h(el_h),
    .el_ctx(el_ctx),
    .el_last(el_last)
  );

endmodule

// Resampler equivalence miter

module lp_equiv_resampler #(
  parameter int RESET_CYCLES = 4
) (
  input logic        clk,
  input logic        rst_next,
  input logic        advance_next,
  input logic [6:0]  cfg_groups_m1,
  input logic [6:0]  cfg_rows_m1,
  input logic [19:0] cfg_tilt_offset,
  input logic [19:0] cfg_tilt_slope,
  input logic [23:0] cfg_u0,
  input logic [23:0] cfg_u_group_step,
  input logic [23:0] cfg_v0,
  input logic [23:0] cfg_v_step,
  input logic        config_reload,
  input logic        scan_restart,
  input logic [3:0]  write_row,
  input logic [6:0]  write_groups,
  input logic [7:0]  last_flags,
  input logic [1:0]  pass_view,
  input logic [7:0]  written_groups
);

  logic        rst = 1'b1;
  logic        advance;
  logic [3:0]  clock_edges = 4'd0;

  logic [1:0]  read_view_1_1;
  logic [1:0]  read_view_1_3;
  logic        read_started_1_1;
  logic        read_started_1_3;
  logic [23:0] token_u_1_1;
  logic [23:0] token_u_1_3;
  logic [18:0] token_vsq_1_1;
  logic [18:0] token_vsq_1_3;
  logic        weight_read_enable_1_1;
  logic        weight_read_enable_1_3;
  logic [7:0]  weight_read_address_1_1;
  logic [7:0]  weight_read_address_1_3;
  logic        sample_valid_1_1;
  logic        sample_valid_1_3;
  logic        sample_first_1_1;
  logic        sample_first_1_3;
  logic        sample_row_last_1_1;
  logic        sample_row_last_1_3;
  logic        sample_view_last_1_1;
  logic        sample_view_last_1_3;
  logic [7:0]  sample_fraction_1_1;
  logic [7:0]  sample_fraction_1_3;
  logic        sample_select0_1_1;
  logic        sample_select0_1_3;
  logic        sample_select1_1_1;
  logic        sample_select1_1_3;
  logic        ring_read_even_1_1;
  logic        ring_read_even_1_3;
  logic        ring_read_odd_1_1;
  logic        ring_read_odd_1_3;
  logic [8:0]  ring_even_address_1_1;
  logic [8:0]  ring_even_address_1_3;
  logic [8:0]  ring_odd_address_1_1;
  logic [8:0]  ring_odd_address_1_3;
  logic        row_read_done_1_1;
  logic        row_read_done_1_3;

  // Count clock edges up to the end of the reset
  always_ff @(posedge clk) begin
    if (clock_edges < 4'(RESET_CYCLES)) begin
      clock_edges <= clock_edges + 4'd1;
    end
  end

  // Hold reset for the first edges
  // rst and advance come from flip-flops in the design, so they change only at clock edges. After the reset
  // both are free, and a later reset may have any length.
  always_ff @(posedge clk) begin
    rst <= (clock_edges < 4'(RESET_CYCLES - 1)) | rst_next;
    advance <= advance_next;
  end

  // Release 1.1
  pwu_resampler u_old (
    .clk                 (clk),
    .rst                 (rst),
    .advance             (advance),
    .scan_en             (1'b0),
    .cfg_groups_m1       (cfg_groups_m1),
    .cfg_rows_m1         (cfg_rows_m1),
    .cfg_tilt_offset     (cfg_tilt_offset),
    .cfg_tilt_slope      (cfg_tilt_slope),
    .cfg_u0              (cfg_u0),
    .cfg_u_group_step    (cfg_u_group_step),
    .cfg_v0              (cfg_v0),
    .cfg_v_step          (cfg_v_step),
    .config_reload       (config_reload),
    .scan_restart        (scan_restart),
    .write_row           (write_row),
    .write_groups        (write_groups),
    .last_flags          (last_flags),
    .pass_view           (pass_view),
    .written_groups      (written_groups),
    .read_view           (read_view_1_1),
    .read_started        (read_started_1_1),
    .token_u             (token_u_1_1),
    .token_vsq           (token_vsq_1_1),
    .weight_read_enable  (weight_read_enable_1_1),
    .weight_read_address (weight_read_address_1_1),
    .sample_valid        (sample_valid_1_1),
    .sample_first        (sample_first_1_1),
    .sample_row_last     (sample_row_last_1_1),
    .sample_view_last    (sample_view_last_1_1),
    .sample_fraction     (sample_fraction_1_1),
    .sample_select0      (sample_select0_1_1),
    .sample_select1      (sample_select1_1_1),
    .ring_read_even      (ring_read_even_1_1),
    .ring_read_odd       (ring_read_odd_1_1),
    .ring_even_address   (ring_even_address_1_1),
    .ring_odd_address    (ring_odd_address_1_1),
    .row_read_done       (row_read_done_1_1)
  );

  // Release 1.3
  pwu_resampler_lp u_new (
    .clk                 (clk),
    .rst                 (rst),
    .advance             (advance),
    .scan_en             (1'b0),
    .cfg_groups_m1       (cfg_groups_m1),
    .cfg_rows_m1         (cfg_rows_m1),
    .cfg_tilt_offset     (cfg_tilt_offset),
    .cfg_tilt_slope      (cfg_tilt_slope),
    .cfg_u0              (cfg_u0),
    .cfg_u_group_step    (cfg_u_group_step),
    .cfg_v0              (cfg_v0),
    .cfg_v_step          (cfg_v_step),
    .config_reload       (config_reload),
    .scan_restart        (scan_restart),
    .write_row           (write_row),
    .write_groups        (write_groups),
    .last_flags          (last_flags),
    .pass_view           (pass_view),
    .written_groups      (written_groups),
    .read_view           (read_view_1_3),
    .read_started        (read_started_1_3),
    .token_u             (token_u_1_3),
    .token_vsq           (token_vsq_1_3),
    .weight_read_enable  (weight_read_enable_1_3),
    .weight_read_address (weight_read_address_1_3),
    .sample_valid        (sample_valid_1_3),
    .sample_first        (sample_first_1_3),
    .sample_row_last     (sample_row_last_1_3),
    .sample_view_last    (sample_view_last_1_3),
    .sample_fraction     (sample_fraction_1_3),
    .sample_select0      (sample_select0_1_3),
    .sample_select1      (sample_select1_1_3),
    .ring_read_even      (ring_read_even_1_3),
    .ring_read_odd       (ring_read_odd_1_3),
    .ring_even_address   (ring_even_address_1_3),
    .ring_odd_address    (ring_odd_address_1_3),
    .row_read_done       (row_read_done_1_3)
  );

  // Start both copies in one power-up state
  // Registers without a reset value hold that state until they load. Each 1.1 register and its namesake in
  // 1.3 start equal, and the registers that only 1.3 has start free.
  always_comb begin
    if (clock_edges == 4'd0) begin
      `include "lp_equiv_resampler_start.svh"
    end
  end

  // Check every output
  // These are the claims.
  always_comb begin
    assert (read_view_1_1 == read_view_1_3);
    assert (read_started_1_1 == read_started_1_3);
    assert (token_u_1_1 == token_u_1_3);
    assert (token_vsq_1_1 == token_vsq_1_3);
    assert (weight_read_enable_1_1 == weight_read_enable_1_3);
    assert (weight_read_address_1_1 == weight_read_address_1_3);
    assert (sample_valid_1_1 == sample_valid_1_3);
    assert (sample_first_1_1 == sample_first_1_3);
    assert (sample_row_last_1_1 == sample_row_last_1_3);
    assert (sample_view_last_1_1 == sample_view_last_1_3);
    assert (sample_fraction_1_1 == sample_fraction_1_3);
    assert (sample_select0_1_1 == sample_select0_1_3);
    assert (sample_select1_1_1 == sample_select1_1_3);
    assert (ring_read_even_1_1 == ring_read_even_1_3);
    assert (ring_read_odd_1_1 == ring_read_odd_1_3);
    assert (ring_even_address_1_1 == ring_even_address_1_3);
    assert (ring_odd_address_1_1 == ring_odd_address_1_3);
    assert (row_read_done_1_1 == row_read_done_1_3);
  end

  // Check every register pair
  // These assertions are proven as well and make the induction short.
  always_comb begin
    `include "lp_equiv_resampler_pairs.svh"
  end

endmodule

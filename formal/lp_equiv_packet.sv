// Packet unit equivalence miter

module lp_equiv_packet #(
  parameter int RESET_CYCLES = 4
) (
  input logic        clk,
  input logic        reset_next,
  input logic        advance_next,
  input logic [63:0] s_axis_tdata,
  input logic [1:0]  s_axis_tuser,
  input logic        s_axis_tlast,
  input logic        s_axis_tvalid,
  input logic        row_free,
  input logic        parker_busy,
  input logic [3:0]  views_delivered,
  input logic        output_empty
);

  logic        reset_early = 1'b1;
  logic        rst = 1'b1;
  logic        advance;
  logic [3:0]  clock_edges = 4'd0;

  logic        s_axis_tready_1_1;
  logic        s_axis_tready_1_3;
  logic        ring_write_valid_1_1;
  logic        ring_write_valid_1_3;
  logic        ring_write_bank_1_1;
  logic        ring_write_bank_1_3;
  logic [8:0]  ring_write_address_1_1;
  logic [8:0]  ring_write_address_1_3;
  logic [63:0] write_data_1_1;
  logic [63:0] write_data_1_3;
  logic        flag_write_1_1;
  logic        flag_write_1_3;
  logic [2:0]  flag_slot_1_1;
  logic [2:0]  flag_slot_1_3;
  logic        flag_value_1_1;
  logic        flag_value_1_3;
  logic [3:0]  write_row_1_1;
  logic [3:0]  write_row_1_3;
  logic [6:0]  write_groups_1_1;
  logic [6:0]  write_groups_1_3;
  logic        geometry_write_1_1;
  logic        geometry_write_1_3;
  logic [8:0]  geometry_write_address_1_1;
  logic [8:0]  geometry_write_address_1_3;
  logic        pass_request_1_1;
  logic        pass_request_1_3;
  logic        pass_arm_1_1;
  logic        pass_arm_1_3;
  logic        cfg_gain_1_1;
  logic        cfg_gain_1_3;
  logic [7:0]  cfg_groups_1_1;
  logic [7:0]  cfg_groups_1_3;
  logic [6:0]  cfg_groups_m1_1_1;
  logic [6:0]  cfg_groups_m1_1_3;
  logic [6:0]  cfg_rows_m1_1_1;
  logic [6:0]  cfg_rows_m1_1_3;
  logic [23:0] cfg_beta0_1_1;
  logic [23:0] cfg_beta0_1_3;
  logic [23:0] cfg_beta_step_1_1;
  logic [23:0] cfg_beta_step_1_3;
  logic [15:0] cfg_scan_end_1_1;
  logic [15:0] cfg_scan_end_1_3;
  logic [23:0] cfg_u0_1_1;
  logic [23:0] cfg_u0_1_3;
  logic [23:0] cfg_u_group_step_1_1;
  logic [23:0] cfg_u_group_step_1_3;
  logic [23:0] cfg_u_offset1_1_1;
  logic [23:0] cfg_u_offset1_1_3;
  logic [23:0] cfg_u_offset2_1_1;
  logic [23:0] cfg_u_offset2_1_3;
  logic [23:0] cfg_u_offset3_1_1;
  logic [23:0] cfg_u_offset3_1_3;
  logic [23:0] cfg_v0_1_1;
  logic [23:0] cfg_v0_1_3;
  logic [23:0] cfg_v_step_1_1;
  logic [23:0] cfg_v_step_1_3;
  logic [19:0] cfg_tilt_offset_1_1;
  logic [19:0] cfg_tilt_offset_1_3;
  logic [19:0] cfg_tilt_slope_1_1;
  logic [19:0] cfg_tilt_slope_1_3;
  logic        config_reload_1_1;
  logic        config_reload_1_3;
  logic        scan_restart_1_1;
  logic        scan_restart_1_3;
  logic        status_busy_1_1;
  logic        status_busy_1_3;
  logic        status_error_1_1;
  logic        status_error_1_3;

  // Count clock edges up to the end of the reset
  always_ff @(posedge clk) begin
    if (clock_edges < 4'(RESET_CYCLES)) begin
      clock_edges <= clock_edges + 4'd1;
    end
  end

  // Hold reset for the first edges
  // The early stage and the region stage of the reset pipeline are flip-flops in the design, and the region
  // stage follows the early one by a cycle. After the reset both are free through the early stage, and a
  // later reset may have any length.
  always_ff @(posedge clk) begin
    reset_early <= (clock_edges < 4'(RESET_CYCLES - 1)) | reset_next;
    rst <= reset_early;
    advance <= advance_next;
  end

  // Release 1.1
  pwu_packet u_old (
    .clk                    (clk),
    .rst                    (rst),
    .reset_early            (reset_early),
    .advance                (advance),
    .scan_en                (1'b0),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tvalid          (s_axis_tvalid),
    .row_free               (row_free),
    .parker_busy            (parker_busy),
    .views_delivered        (views_delivered),
    .output_empty           (output_empty),
    .s_axis_tready          (s_axis_tready_1_1),
    .ring_write_valid       (ring_write_valid_1_1),
    .ring_write_bank        (ring_write_bank_1_1),
    .ring_write_address     (ring_write_address_1_1),
    .write_data             (write_data_1_1),
    .flag_write             (flag_write_1_1),
    .flag_slot              (flag_slot_1_1),
    .flag_value             (flag_value_1_1),
    .write_row              (write_row_1_1),
    .write_groups           (write_groups_1_1),
    .geometry_write         (geometry_write_1_1),
    .geometry_write_address (geometry_write_address_1_1),
    .pass_request           (pass_request_1_1),
    .pass_arm               (pass_arm_1_1),
    .cfg_gain               (cfg_gain_1_1),
    .cfg_groups             (cfg_groups_1_1),
    .cfg_groups_m1          (cfg_groups_m1_1_1),
    .cfg_rows_m1            (cfg_rows_m1_1_1),
    .cfg_beta0              (cfg_beta0_1_1),
    .cfg_beta_step          (cfg_beta_step_1_1),
    .cfg_scan_end           (cfg_scan_end_1_1),
    .cfg_u0                 (cfg_u0_1_1),
    .cfg_u_group_step       (cfg_u_group_step_1_1),
    .cfg_u_offset1          (cfg_u_offset1_1_1),
    .cfg_u_offset2          (cfg_u_offset2_1_1),
    .cfg_u_offset3          (cfg_u_offset3_1_1),
    .cfg_v0                 (cfg_v0_1_1),
    .cfg_v_step             (cfg_v_step_1_1),
    .cfg_tilt_offset        (cfg_tilt_offset_1_1),
    .cfg_tilt_slope         (cfg_tilt_slope_1_1),
    .config_reload          (config_reload_1_1),
    .scan_restart           (scan_restart_1_1),
    .status_busy            (status_busy_1_1),
    .status_error           (status_error_1_1)
  );

  // Release 1.3
  pwu_packet_lp u_new (
    .clk                    (clk),
    .rst                    (rst),
    .reset_early            (reset_early),
    .advance                (advance),
    .scan_en                (1'b0),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tvalid          (s_axis_tvalid),
    .row_free               (row_free),
    .parker_busy            (parker_busy),
    .views_delivered        (views_delivered),
    .output_empty           (output_empty),
    .s_axis_tready          (s_axis_tready_1_3),
    .ring_write_valid       (ring_write_valid_1_3),
    .ring_write_bank        (ring_write_bank_1_3),
    .ring_write_address     (ring_write_address_1_3),
    .write_data             (write_data_1_3),
    .flag_write             (flag_write_1_3),
    .flag_slot              (flag_slot_1_3),
    .flag_value             (flag_value_1_3),
    .write_row              (write_row_1_3),
    .write_groups           (write_groups_1_3),
    .geometry_write         (geometry_write_1_3),
    .geometry_write_address (geometry_write_address_1_3),
    .pass_request           (pass_request_1_3),
    .pass_arm               (pass_arm_1_3),
    .cfg_gain               (cfg_gain_1_3),
    .cfg_groups             (cfg_groups_1_3),
    .cfg_groups_m1          (cfg_groups_m1_1_3),
    .cfg_rows_m1            (cfg_rows_m1_1_3),
    .cfg_beta0              (cfg_beta0_1_3),
    .cfg_beta_step          (cfg_beta_step_1_3),
    .cfg_scan_end           (cfg_scan_end_1_3),
    .cfg_u0                 (cfg_u0_1_3),
    .cfg_u_group_step       (cfg_u_group_step_1_3),
    .cfg_u_offset1          (cfg_u_offset1_1_3),
    .cfg_u_offset2          (cfg_u_offset2_1_3),
    .cfg_u_offset3          (cfg_u_offset3_1_3),
    .cfg_v0                 (cfg_v0_1_3),
    .cfg_v_step             (cfg_v_step_1_3),
    .cfg_tilt_offset        (cfg_tilt_offset_1_3),
    .cfg_tilt_slope         (cfg_tilt_slope_1_3),
    .config_reload          (config_reload_1_3),
    .scan_restart           (scan_restart_1_3),
    .status_busy            (status_busy_1_3),
    .status_error           (status_error_1_3)
  );

  // Start both copies in one power-up state
  // Registers without a reset value hold that state until they load. Each 1.1 register and its namesake in
  // 1.3 start equal, and the registers that only 1.3 has start free.
  always_comb begin
    if (clock_edges == 4'd0) begin
      `include "lp_equiv_packet_start.svh"
    end
  end

  // Check every output
  // These are the claims.
  always_comb begin
    assert (s_axis_tready_1_1 == s_axis_tready_1_3);
    assert (ring_write_valid_1_1 == ring_write_valid_1_3);
    assert (ring_write_bank_1_1 == ring_write_bank_1_3);
    assert (ring_write_address_1_1 == ring_write_address_1_3);
    assert (write_data_1_1 == write_data_1_3);
    assert (flag_write_1_1 == flag_write_1_3);
    assert (flag_slot_1_1 == flag_slot_1_3);
    assert (flag_value_1_1 == flag_value_1_3);
    assert (write_row_1_1 == write_row_1_3);
    assert (write_groups_1_1 == write_groups_1_3);
    assert (geometry_write_1_1 == geometry_write_1_3);
    assert (geometry_write_address_1_1 == geometry_write_address_1_3);
    assert (pass_request_1_1 == pass_request_1_3);
    assert (pass_arm_1_1 == pass_arm_1_3);
    assert (cfg_gain_1_1 == cfg_gain_1_3);
    assert (cfg_groups_1_1 == cfg_groups_1_3);
    assert (cfg_groups_m1_1_1 == cfg_groups_m1_1_3);
    assert (cfg_rows_m1_1_1 == cfg_rows_m1_1_3);
    assert (cfg_beta0_1_1 == cfg_beta0_1_3);
    assert (cfg_beta_step_1_1 == cfg_beta_step_1_3);
    assert (cfg_scan_end_1_1 == cfg_scan_end_1_3);
    assert (cfg_u0_1_1 == cfg_u0_1_3);
    assert (cfg_u_group_step_1_1 == cfg_u_group_step_1_3);
    assert (cfg_u_offset1_1_1 == cfg_u_offset1_1_3);
    assert (cfg_u_offset2_1_1 == cfg_u_offset2_1_3);
    assert (cfg_u_offset3_1_1 == cfg_u_offset3_1_3);
    assert (cfg_v0_1_1 == cfg_v0_1_3);
    assert (cfg_v_step_1_1 == cfg_v_step_1_3);
    assert (cfg_tilt_offset_1_1 == cfg_tilt_offset_1_3);
    assert (cfg_tilt_slope_1_1 == cfg_tilt_slope_1_3);
    assert (config_reload_1_1 == config_reload_1_3);
    assert (scan_restart_1_1 == scan_restart_1_3);
    assert (status_busy_1_1 == status_busy_1_3);
    assert (status_error_1_1 == status_error_1_3);
  end

  // Check every register pair
  // These assertions are proven as well and make the induction short.
  always_comb begin
    `include "lp_equiv_packet_pairs.svh"
  end

endmodule

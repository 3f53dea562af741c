// Tabby-PWU top

module tabby_pwu (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [0:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  output logic        status_busy,
  output logic        status_error
);

  localparam int REGIONS = 9;
  localparam int PACKET_REGION = 0;
  localparam int PARKER_REGION = 1;
  localparam int RING_REGION = 2;
  localparam int RESAMPLER_REGION = 3;
  localparam int OUTPUT_REGION = 4;
  localparam int LANE_REGION = 5;
  localparam int LATENCY = 7;
  localparam int LATENCY_LIMIT = 9;

  // Reset and enable
  logic               reset_early;
  logic [REGIONS-1:0] reset_region;
  logic               advance;

  // Configuration
  logic               cfg_gain;
  logic [7:0]         cfg_groups;
  logic [6:0]         cfg_groups_m1;
  logic [6:0]         cfg_rows_m1;
  logic [23:0]        cfg_beta0;
  logic [23:0]        cfg_beta_step;
  logic [15:0]        cfg_scan_end;
  logic [23:0]        cfg_u0;
  logic [23:0]        cfg_u_group_step;
  logic [23:0]        cfg_u_offset [4];
  logic [23:0]        cfg_v0;
  logic [23:0]        cfg_v_step;
  logic [19:0]        cfg_tilt_offset;
  logic [19:0]        cfg_tilt_slope;
  logic               config_reload;
  logic               scan_restart;

  // Ring write side
  logic               ring_write_valid;
  logic               ring_write_bank;
  logic [8:0]         ring_write_address;
  logic [63:0]        write_data;
  logic               flag_write;
  logic [2:0]         flag_slot;
  logic               flag_value;
  logic [3:0]         write_row;
  logic [6:0]         write_groups;
  logic               row_free;
  logic [7:0]         last_flags;

  // Ring read side
  logic               ring_read_even;
  logic               ring_read_odd;
  logic [8:0]         ring_even_address;
  logic [8:0]         ring_odd_address;
  logic               row_read_done;
  logic [63:0]        ring_even_data;
  logic [63:0]        ring_odd_data;
  logic               ring_read_enable_even;
  logic               ring_read_enable_odd;
  logic               ring_write_enable_even;
  logic               ring_write_enable_odd;

  // Geometry table
  logic               geometry_write;
  logic [8:0]         geometry_write_address;
  logic               geometry_write_enable;
  logic               geometry_enable;
  logic [8:0]         geometry_address;
  logic [63:0]        geometry_data;
  logic               parker_geometry_enable;
  logic [8:0]         parker_geometry_address;

  // Parker unit
  logic               pass_request;
  logic               pass_arm;
  logic [1:0]         read_view;
  logic               read_started;
  logic [1:0]         pass_view;
  logic               pass_done;
  logic [7:0]         written_groups;
  logic               parker_busy;

  // Weight buffer
  logic               weight_read_enable;
  logic [7:0]         weight_read_address;
  logic [31:0]        weight_lo_data;
  logic [31:0]        weight_hi_data;
  logic [63:0]        weight_data;
  logic               weight_write_enable_lo;
  logic               weight_write_enable_hi;
  logic [7:0]         weight_write_address;
  logic [31:0]        weight_write_data;
  logic [31:0]        weight_write_mask;

  // Tokens and samples
  logic [23:0]        token_u;
  logic [18:0]        token_vsq;
  logic               sample_valid;
  logic               sample_first;
  logic               sample_row_last;
  logic               sample_view_last;
  logic [7:0]         sample_fraction;
  logic               sample_select0;
  logic               sample_select1;
  logic [63:0]        result;

  // Output stage
  logic               deliver;
  logic [LATENCY-1:0] read_history;
  logic               checks_off;
  logic [3:0]         views_delivered;
  logic               output_empty;

  // Scan outputs before chain insertion
  assign scan_out = 8'd0;

  // Reset pipeline
  pwu_reset_pipe #(
    .REGIONS (REGIONS)
  ) u_reset_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_early  (reset_early),
    .reset_region (reset_region)
  );

  // Output stage
  pwu_outbuf u_outbuf (
    .clk              (clk),
    .rst              (reset_region[OUTPUT_REGION]),
    .scan_en          (scan_en),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser[0]),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .advance          (advance),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_row_last  (sample_row_last),
    .sample_view_last (sample_view_last),
    .result           (result),
    .deliver          (deliver),
    .views_delivered  (views_delivered),
    .output_empty     (output_empty)
  );

  // Packet unit
  pwu_packet u_packet (
    .clk                    (clk),
    .rst                    (reset_region[PACKET_REGION]),
    .reset_early            (reset_early),
    .advance                (advance),
    .scan_en                (scan_en),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .ring_write_valid       (ring_write_valid),
    .ring_write_bank        (ring_write_bank),
    .ring_write_address     (ring_write_address),
    .write_data             (write_data),
    .flag_write             (flag_write),
    .flag_slot              (flag_slot),
    .flag_value             (flag_value),
    .write_row              (write_row),
    .write_groups           (write_groups),
    .row_free               (row_free),
    .geometry_write         (geometry_write),
    .geometry_write_address (geometry_write_address),
    .parker_busy            (parker_busy),
    .pass_request           (pass_request),
    .pass_arm               (pass_arm),
    .views_delivered        (views_delivered),
    .output_empty           (output_empty),
    .cfg_gain               (cfg_gain),
    .cfg_groups             (cfg_groups),
    .cfg_groups_m1          (cfg_groups_m1),
    .cfg_rows_m1            (cfg_rows_m1),
    .cfg_beta0              (cfg_beta0),
    .cfg_beta_step          (cfg_beta_step),
    .cfg_scan_end           (cfg_scan_end),
    .cfg_u0                 (cfg_u0),
    .cfg_u_group_step       (cfg_u_group_step),
    .cfg_u_offset1          (cfg_u_offset[1]),
    .cfg_u_offset2          (cfg_u_offset[2]),
    .cfg_u_offset3          (cfg_u_offset[3]),
    .cfg_v0                 (cfg_v0),
    .cfg_v_step             (cfg_v_step),
    .cfg_tilt_offset        (cfg_tilt_offset),
    .cfg_tilt_slope         (cfg_tilt_slope),
    .config_reload          (config_reload),
    .scan_restart           (scan_restart),
    .status_busy            (status_busy),
    .status_error           (status_error)
  );

  assign cfg_u_offset[0] = 24'd0;

  // Geometry table
  // The packet unit writes the table only while the Parker unit is idle, so the two never share a cycle. The
  // Parker read enable already holds advance, and advance enters the macro enable through one gate.
  assign geometry_write_enable = advance & geometry_write;
  assign geometry_enable = advance & (geometry_write | parker_geometry_enable);
  assign geometry_address = geometry_write ? geometry_write_address : parker_geometry_address;

  pwu_sram_1p512x64 u_geometry (
    .clk     (clk),
    .enable  (geometry_enable),
    .write   (geometry_write),
    .addr    (geometry_address),
    .wr_data (write_data),
    .rd_data (geometry_data)
  );

  // Parker unit
  pwu_parker u_parker (
    .clk              (clk),
    .rst              (reset_region[PARKER_REGION]),
    .advance          (advance),
    .scan_en          (scan_en),
    .cfg_groups       (cfg_groups),
    .cfg_scan_end     (cfg_scan_end),
    .cfg_beta0        (cfg_beta0),
    .cfg_beta_step    (cfg_beta_step),
    .pass_request     (pass_request),
    .pass_arm         (pass_arm),
    .read_view        (read_view),
    .read_started     (read_started),
    .geometry_data    (geometry_data),
    .geometry_enable  (parker_geometry_enable),
    .geometry_address (parker_geometry_address),
    .weight_wr_en_lo  (weight_write_enable_lo),
    .weight_wr_en_hi  (weight_write_enable_hi),
    .weight_wr_addr   (weight_write_address),
    .weight_wr_data   (weight_write_data),
    .weight_wr_mask   (weight_write_mask),
    .pass_view        (pass_view),
    .pass_done        (pass_done),
    .written_groups   (written_groups),
    .busy             (parker_busy)
  );

  // Weight buffer, lanes 0 and 1
  pwu_sram_2p256x32 u_weight_lo (
    .clk     (clk),
    .rd_en   (weight_read_enable),
    .rd_addr (weight_read_address),
    .rd_data (weight_lo_data),
    .wr_en   (weight_write_enable_lo),
    .wr_addr (weight_write_address),
    .wr_data (weight_write_data),
    .wr_mask (weight_write_mask)
  );

  // Weight buffer, lanes 2 and 3
  pwu_sram_2p256x32 u_weight_hi (
    .clk     (clk),
    .rd_en   (weight_read_enable),
    .rd_addr (weight_read_address),
    .rd_data (weight_hi_data),
    .wr_en   (weight_write_enable_hi),
    .wr_addr (weight_write_address),
    .wr_data (weight_write_data),
    .wr_mask (weight_write_mask)
  );

  assign weight_data = {weight_hi_data, weight_lo_data};

  // Row ring
  pwu_ring u_ring (
    .clk               (clk),
    .rst               (reset_region[RING_REGION]),
    .advance           (advance),
    .scan_en           (scan_en),
    .write_valid       (ring_write_valid),
    .write_bank        (ring_write_bank),
    .write_address     (ring_write_address),
    .write_data        (write_data),
    .flag_write        (flag_write),
    .flag_slot         (flag_slot),
    .flag_value        (flag_value),
    .write_row         (write_row),
    .read_even         (ring_read_even),
    .read_odd          (ring_read_odd),
    .read_even_address (ring_even_address),
    .read_odd_address  (ring_odd_address),
    .read_row_done     (row_read_done),
    .even_data         (ring_even_data),
    .odd_data          (ring_odd_data),
    .last_flags        (last_flags),
    .row_free          (row_free),
    .read_enable_even  (ring_read_enable_even),
    .read_enable_odd   (ring_read_enable_odd),
    .write_enable_even (ring_write_enable_even),
    .write_enable_odd  (ring_write_enable_odd)
  );

  // Resampler
  pwu_resampler u_resampler (
    .clk                 (clk),
    .rst                 (reset_region[RESAMPLER_REGION]),
    .advance             (advance),
    .scan_en             (scan_en),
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
    .read_view           (read_view),
    .read_started        (read_started),
    .token_u             (token_u),
    .token_vsq           (token_vsq),
    .weight_read_enable  (weight_read_enable),
    .weight_read_address (weight_read_address),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample_row_last     (sample_row_last),
    .sample_view_last    (sample_view_last),
    .sample_fraction     (sample_fraction),
    .sample_select0      (sample_select0),
    .sample_select1      (sample_select1),
    .ring_read_even      (ring_read_even),
    .ring_read_odd       (ring_read_odd),
    .ring_even_address   (ring_even_address),
    .ring_odd_address    (ring_odd_address),
    .row_read_done       (row_read_done)
  );

  // Lanes
  pwu_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk             (clk),
    .rst             (reset_region[LANE_REGION]),
    .advance         (advance),
    .scan_en         (scan_en),
    .cfg_gain        (cfg_gain),
    .cfg_u_offset    (cfg_u_offset[0]),
    .token_u         (token_u),
    .token_vsq       (token_vsq),
    .weight_raw      (weight_data[15:0]),
    .sample_fraction (sample_fraction),
    .sample_select0  (sample_select0),
    .sample_select1  (sample_select1),
    .ring_even       (ring_even_data[15:0]),
    .ring_odd        (ring_odd_data[15:0]),
    .result          (result[15:0])
  );

  pwu_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk             (clk),
    .rst             (reset_region[LANE_REGION + 1]),
    .advance         (advance),
    .scan_en         (scan_en),
    .cfg_gain        (cfg_gain),
    .cfg_u_offset    (cfg_u_offset[1]),
    .token_u         (token_u),
    .token_vsq       (token_vsq),
    .weight_raw      (weight_data[31:16]),
    .sample_fraction (sample_fraction),
    .sample_select0  (sample_select0),
    .sample_select1  (sample_select1),
    .ring_even       (ring_even_data[31:16]),
    .ring_odd        (ring_odd_data[31:16]),
    .result          (result[31:16])
  );

  pwu_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk             (clk),
    .rst             (reset_region[LANE_REGION + 2]),
    .advance         (advance),
    .scan_en         (scan_en),
    .cfg_gain        (cfg_gain),
    .cfg_u_offset    (cfg_u_offset[2]),
    .token_u         (token_u),
    .token_vsq       (token_vsq),
    .weight_raw      (weight_data[47:32]),
    .sample_fraction (sample_fraction),
    .sample_select0  (sample_select0),
    .sample_select1  (sample_select1),
    .ring_even       (ring_even_data[47:32]),
    .ring_odd        (ring_odd_data[47:32]),
    .result          (result[47:32])
  );

  pwu_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk             (clk),
    .rst             (reset_region[LANE_REGION + 3]),
    .advance         (advance),
    .scan_en         (scan_en),
    .cfg_gain        (cfg_gain),
    .cfg_u_offset    (cfg_u_offset[3]),
    .token_u         (token_u),
    .token_vsq       (token_vsq),
    .weight_raw      (weight_data[63:48]),
    .sample_fraction (sample_fraction),
    .sample_select0  (sample_select0),
    .sample_select1  (sample_select1),
    .ring_even       (ring_even_data[63:48]),
    .ring_odd        (ring_odd_data[63:48]),
    .result          (result[63:48])
  );

  // Hold the checks off through reset
  // The checks start only once the regions have left reset, so that the random state of a simulation before its
  // first reset trips none of them. The condition is part of each antecedent, so that it is sampled with the
  // rest of the property.
  assign checks_off = ~rst_n | reset_early | reset_region[OUTPUT_REGION];

  // Check the stall rule on every clock gate
  assert property (@(posedge clk) (~checks_off & ~advance) |->
    ~(u_packet.gate_enable | u_ring.gate_enable | u_resampler.gate_enable | u_outbuf.gate_enable));
  assert property (@(posedge clk) (~checks_off & ~advance) |->
    ~(u_lane0.weight_gate_enable | u_lane0.sample_gate_enable));
  assert property (@(posedge clk) (~checks_off & ~advance) |->
    ~(u_lane1.weight_gate_enable | u_lane1.sample_gate_enable));
  assert property (@(posedge clk) (~checks_off & ~advance) |->
    ~(u_lane2.weight_gate_enable | u_lane2.sample_gate_enable));
  assert property (@(posedge clk) (~checks_off & ~advance) |->
    ~(u_lane3.weight_gate_enable | u_lane3.sample_gate_enable));
  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_parker.parker_gate_enable);

  // Check the stall rule on every SRAM enable
  assert property (@(posedge clk) (~checks_off & ~advance) |->
    ~(ring_read_enable_even | ring_read_enable_odd | ring_write_enable_even | ring_write_enable_odd));
  assert property (@(posedge clk) (~checks_off & ~advance) |->
    ~(weight_read_enable | weight_write_enable_lo | weight_write_enable_hi | geometry_enable));

  // Check that the block holds after a cycle in which a beat waited at the output with m_axis_tready low
  assert property (@(posedge clk) (~checks_off & m_axis_tvalid & ~m_axis_tready) |=> ~advance);

  // Check the ring-read-to-output latency
  // This history register exists for the check alone. It shifts on advance cycles only, so a beat must reach
  // the output register exactly LATENCY advance cycles after the ring read that fed it.
  always_ff @(posedge clk) begin
    if (reset_region[OUTPUT_REGION]) begin
      read_history <= '0;
    end else if (advance) begin
      read_history <= {read_history[LATENCY-2:0], ring_read_enable_even | ring_read_enable_odd};
    end
  end

  assert property (@(posedge clk) (~checks_off & advance) |-> (deliver == read_history[LATENCY-1]));
  assert property (@(posedge clk) LATENCY <= LATENCY_LIMIT);

  // Check that ring reads and writes never meet on one address
  assert property (@(posedge clk) ~checks_off |->
    ~(ring_read_enable_even & ring_write_enable_even & (ring_even_address == ring_write_address)));
  assert property (@(posedge clk) ~checks_off |->
    ~(ring_read_enable_odd & ring_write_enable_odd & (ring_odd_address == ring_write_address)));

  // Check that the writer never laps the reader
  assert property (@(posedge clk) ~checks_off |-> u_ring.rows_ahead <= 4'd6);

  // Check that weight reads and writes never meet on one address
  assert property (@(posedge clk) ~checks_off |->
    ~(weight_read_enable & weight_write_enable_lo & (weight_read_address == weight_write_address)));
  assert property (@(posedge clk) ~checks_off |->
    ~(weight_read_enable & weight_write_enable_hi & (weight_read_address == weight_write_address)));

  // Check that the table load and the Parker reads never share a cycle
  assert property (@(posedge clk) ~checks_off |-> ~(geometry_write_enable & parker_geometry_enable));

  // Check that neither skid entry overflows
  assert property (@(posedge clk) ~checks_off |-> ~(u_packet.skid_valid & s_axis_tvalid & s_axis_tready));
  assert property (@(posedge clk) ~checks_off |-> ~(u_outbuf.skid_valid & deliver));

  // Check that a waiting output beat holds
  assert property (@(posedge clk) (~checks_off & m_axis_tvalid & ~m_axis_tready) |=>
    (m_axis_tvalid & $stable(m_axis_tdata) & $stable(m_axis_tuser) & $stable(m_axis_tlast)));

endmodule

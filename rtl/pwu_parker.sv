// Parker weight unit

module pwu_parker (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,
  input  logic [7:0]  cfg_groups,
  input  logic [15:0] cfg_scan_end,
  input  logic [23:0] cfg_beta0,
  input  logic [23:0] cfg_beta_step,
  input  logic        pass_request,
  input  logic        pass_arm,
  input  logic [1:0]  read_view,
  input  logic        read_started,
  input  logic [63:0] geometry_data,
  output logic        geometry_enable,
  output logic [8:0]  geometry_address,
  output logic        weight_wr_en_lo,
  output logic        weight_wr_en_hi,
  output logic [7:0]  weight_wr_addr,
  output logic [31:0] weight_wr_data,
  output logic [31:0] weight_wr_mask,
  output logic [1:0]  pass_view,
  output logic        pass_done,
  output logic [7:0]  written_groups,
  output logic        busy
);

  logic        parker_gate_enable;
  logic        parker_clk;

  logic        request_pending;
  logic        request_arm;
  logic        request_any;
  logic        request_arm_any;
  logic        automatic_pass;
  logic        start_condition;
  logic        start;

  logic        running;
  logic [23:0] beta;
  logic [9:0]  columns;
  logic [9:0]  read_count;
  logic [9:0]  write_count;
  logic [9:0]  write_count_next;
  logic        issuing;
  logic        writing;
  logic        last_write;
  logic [6:0]  stage_valid;

  logic [15:0] difference;
  logic        difference_positive;
  logic [15:0] rise_reciprocal;
  logic [15:0] fall_reciprocal;
  logic [21:0] rise_scaled;
  logic [21:0] fall_scaled;
  logic [15:0] rise_term;
  logic [15:0] fall_term;
  logic [15:0] ramp;
  logic [15:0] sine_base;
  logic [10:0] sine_step;
  logic [15:0] sine_base_q;
  logic [15:0] parker_weight;

  // Decide when a pass starts
  // A requested pass goes ahead of the automatic pass of the next view.
  assign request_any = request_pending | pass_request;
  assign request_arm_any = (request_pending & request_arm) | (pass_request & pass_arm);
  assign automatic_pass = pass_done & (pass_view == read_view) & read_started;
  assign start_condition = ~running & (request_any | automatic_pass);
  assign start = advance & start_condition;

  // Gate the pipeline while it runs
  assign parker_gate_enable = (advance & (running | start_condition)) | rst;

  pwu_clock_gate u_parker_gate (
    .clk         (clk),
    .enable      (parker_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (parker_clk)
  );

  // Hold a request that arrives during a stall or a pass
  // These two flags run on the ungated clock, so a one-cycle request is never lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
      request_arm <= 1'b0;
    end else if (start & request_any) begin
      request_pending <= 1'b0;
      request_arm <= 1'b0;
    end else if (pass_request) begin
      request_pending <= 1'b1;
      request_arm <= request_arm_any;
    end
  end

  assign busy = running | request_pending;

  // Set the angle and view of a pass
  always_ff @(posedge parker_clk) begin
    if (rst) begin
      running <= 1'b0;
      pass_done <= 1'b0;
      pass_view <= 2'd0;
      beta <= 24'd0;
    end else if (start) begin
      running <= 1'b1;
      pass_done <= 1'b0;
      if (request_any) begin
        if (request_arm_any) begin
          beta <= cfg_beta0;
          pass_view <= 2'd0;
        end
      end else begin
        beta <= beta + cfg_beta_step;
        pass_view <= pass_view + 2'd1;
      end
    end else if (last_write) begin
      running <= 1'b0;
      pass_done <= 1'b1;
    end
  end

  // Count the columns read and written
  assign columns = {cfg_groups, 2'b00};
  assign issuing = running & (read_count != columns);
  assign writing = stage_valid[6];
  assign write_count_next = write_count + 10'd1;
  assign last_write = writing & (write_count_next == columns);

  always_ff @(posedge parker_clk) begin
    if (rst) begin
      read_count <= 10'd0;
      write_count <= 10'd0;
    end else if (start) begin
      read_count <= 10'd0;
      write_count <= 10'd0;
    end else begin
      if (issuing) begin
        read_count <= read_count + 10'd1;
      end
      if (writing) begin
        write_count <= write_count_next;
      end
    end
  end

  // Track the columns in the pipeline
  always_ff @(posedge parker_clk) begin
    if (rst) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[5:0], issuing};
    end
  end

  // Read the geometry table
  assign geometry_enable = advance & issuing;
  assign geometry_address = read_count[8:0];

  // Register the falling ramp's distance to the scan end
  always_ff @(posedge parker_clk) begin
    difference <= cfg_scan_end - beta[23:8];
    difference_positive <= cfg_scan_end > beta[23:8];
  end

  // Register the reciprocals straight from the table
  always_ff @(posedge parker_clk) begin
    rise_reciprocal <= geometry_data[15:0];
    fall_reciprocal <= geometry_data[31:16];
  end

  // Scale the angle by the rising reciprocal
  pwu_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SPLIT     (8),
    .SUM_WIDTH (32),
    .OUT_LSB   (10),
    .OUT_WIDTH (22)
  ) u_rise (
    .clk     (parker_clk),
    .a       (rise_reciprocal),
    .b       (beta[23:8]),
    .addend  (32'd512),
    .product (rise_scaled)
  );

  // Scale the distance to the scan end by the falling reciprocal
  pwu_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SPLIT     (8),
    .SUM_WIDTH (32),
    .OUT_LSB   (10),
    .OUT_WIDTH (22)
  ) u_fall (
    .clk     (parker_clk),
    .a       (fall_reciprocal),
    .b       (difference),
    .addend  (32'd512),
    .product (fall_scaled)
  );

  // Clamp both ramps to 1.0 and take the smaller
  assign rise_term = (|rise_scaled[21:15]) ? 16'd32768 : {1'b0, rise_scaled[14:0]};
  assign fall_term = ~difference_positive ? 16'd0 : (|fall_scaled[21:15]) ? 16'd32768 : {1'b0, fall_scaled[14:0]};

  always_ff @(posedge parker_clk) begin
    ramp <= (rise_term < fall_term) ? rise_term : fall_term;
  end

  // Look up the squared sine segment
  // A ramp of 1.0 selects entry 32, whose base is 32768 and whose step is zero.
  pwu_sin2_table u_table (
    .index (ramp[15:10]),
    .base  (sine_base),
    .step  (sine_step)
  );

  always_ff @(posedge parker_clk) begin
    sine_base_q <= sine_base;
  end

  // Interpolate the squared sine
  pwu_multiplier #(
    .A_WIDTH   (11),
    .B_WIDTH   (10),
    .SPLIT     (5),
    .SUM_WIDTH (26),
    .OUT_LSB   (10),
    .OUT_WIDTH (16)
  ) u_sine (
    .clk     (parker_clk),
    .a       (sine_step),
    .b       (ramp[9:0]),
    .addend  ({sine_base_q, 10'd512}),
    .product (parker_weight)
  );

  // Write one column a cycle into the next view's half
  assign weight_wr_en_lo = advance & writing & ~write_count[1];
  assign weight_wr_en_hi = advance & writing & write_count[1];
  assign weight_wr_addr = {pass_view[0], write_count[8:2]};
  assign weight_wr_data = {parker_weight, parker_weight};
  assign weight_wr_mask = write_count[0] ? 32'hFFFF0000 : 32'h0000FFFF;
  assign written_groups = write_count[9:2];

endmodule

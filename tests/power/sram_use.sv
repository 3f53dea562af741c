// SRAM access use monitor

module sram_use (
  input logic        clk,
  input logic        advance,
  input logic        config_reload,

  input logic        ring_read_enable_even,
  input logic        ring_read_enable_odd,
  input logic [8:0]  ring_even_address,
  input logic [8:0]  ring_odd_address,
  input logic        ring_write_enable_even,
  input logic        ring_write_enable_odd,
  input logic [8:0]  ring_write_address,
  input logic        sample_valid,
  input logic [7:0]  sample_fraction,
  input logic        sample_select0,
  input logic        sample_select1,

  input logic        weight_read_enable,
  input logic [7:0]  weight_read_address,
  input logic        weight_write_enable_lo,
  input logic        weight_write_enable_hi,
  input logic [7:0]  weight_write_address,
  input logic [31:0] weight_write_mask,

  input logic        geometry_enable,
  input logic        geometry_write,
  input logic [8:0]  geometry_address
);

  // Ports: 0 ring even, 1 ring odd, 2 weight lo, 3 weight hi, 4 geometry
  localparam int PORTS = 5;

  string       port_name [PORTS] = '{"ring even (u_ring_even_lo/hi)", "ring odd (u_ring_odd_lo/hi)",
                                     "weight lo (u_weight_lo)", "weight hi (u_weight_hi)",
                                     "geometry (u_geometry)"};
  string       port_key [PORTS] = '{"ring_even", "ring_odd", "weight_lo", "weight_hi", "geometry"};

  longint      cycles;
  longint      reads [PORTS];
  longint      reads_used [PORTS];
  longint      reads_fresh [PORTS];
  longint      writes [PORTS];
  longint      writes_used [PORTS];
  longint      writes_overwritten [PORTS];
  longint      parker_writes;
  longint      sections;
  string       out_path;
  bit          trace;

  // Written and not yet read, per word (weights per 16-bit half)
  bit          ring_pending [2][512];
  bit          ring_read_since [2][512];
  bit          weight_pending [2][256][2];
  bit          weight_read_since [2][256][2];
  bit          geometry_pending [512];
  bit          geometry_read_since [512];

  initial begin
    cycles = 0;
    parker_writes = 0;
    sections = 0;
    for (int p = 0; p < PORTS; p++) begin
      reads[p] = 0;
      reads_used[p] = 0;
      reads_fresh[p] = 0;
      writes[p] = 0;
      writes_used[p] = 0;
      writes_overwritten[p] = 0;
    end
    if (!$value$plusargs("sram_use_out=%s", out_path)) out_path = "sram_use.rst";
    trace = $test$plusargs("sram_use_trace");
  end

  // Count one ring bank
  // A bank read serves row 0 when select0 names its parity and row 1 when select1 does. Row 1 enters the
  // blend as r0 + (r1 - r0) * f / 256, so it adds nothing when the fraction is zero.
  task automatic ring_read(input int bank, input logic [8:0] address);
    bit serves0;
    bit serves1;
    serves0 = (sample_select0 == bank[0]);
    serves1 = (sample_select1 == bank[0]);
    reads[bank]++;
    if (!ring_read_since[bank][address]) reads_fresh[bank]++;
    ring_read_since[bank][address] = 1'b1;
    if (sample_valid & (serves0 | (serves1 & (sample_fraction != 8'd0)))) begin
      reads_used[bank]++;
      if (ring_pending[bank][address]) begin
        writes_used[bank]++;
        ring_pending[bank][address] = 1'b0;
      end
    end
  endtask

  task automatic ring_write(input int bank, input logic [8:0] address);
    writes[bank]++;
    if (ring_pending[bank][address]) writes_overwritten[bank]++;
    ring_pending[bank][address] = 1'b1;
    ring_read_since[bank][address] = 1'b0;
  endtask

  // Count one weight macro
  // Every read that the token stage makes feeds a valid output group, so every read is used. A write is
  // one 16-bit half under the mask.
  task automatic weight_read(input int half, input logic [7:0] address);
    reads[2 + half]++;
    reads_used[2 + half]++;
    if (!(weight_read_since[half][address][0] & weight_read_since[half][address][1])) reads_fresh[2 + half]++;
    for (int lane = 0; lane < 2; lane++) begin
      weight_read_since[half][address][lane] = 1'b1;
      if (weight_pending[half][address][lane]) begin
        writes_used[2 + half]++;
        weight_pending[half][address][lane] = 1'b0;
      end
    end
  endtask

  task automatic weight_write(input int half, input logic [7:0] address, input logic [31:0] mask);
    writes[2 + half]++;
    for (int lane = 0; lane < 2; lane++) begin
      if (mask[16 * lane]) begin
        if (weight_pending[half][address][lane]) writes_overwritten[2 + half]++;
        weight_pending[half][address][lane] = 1'b1;
        weight_read_since[half][address][lane] = 1'b0;
      end
    end
  endtask

  // Sample the enables at each clock edge
  // The macros capture address and enables at this edge, and the resampler's sample fields travel with the
  // ring read enables in the same cycle.
  always @(posedge clk) begin
    cycles++;
    if (ring_read_enable_even) ring_read(0, ring_even_address);
    if (ring_read_enable_odd) ring_read(1, ring_odd_address);
    if (ring_write_enable_even) ring_write(0, ring_write_address);
    if (ring_write_enable_odd) ring_write(1, ring_write_address);
    if (weight_read_enable) begin
      weight_read(0, weight_read_address);
      weight_read(1, weight_read_address);
    end
    if (weight_write_enable_lo) weight_write(0, weight_write_address, weight_write_mask);
    if (weight_write_enable_hi) weight_write(1, weight_write_address, weight_write_mask);
    if (weight_write_enable_lo | weight_write_enable_hi) parker_writes++;

    // Count the geometry port
    // A read is used when its Parker pass writes the column's weight, so used reads are counted from the weight
    // writes below; a write is used when the Parker unit reads the entry before it is written again.
    if (geometry_enable & ~geometry_write) begin
      reads[4]++;
      if (!geometry_read_since[geometry_address]) reads_fresh[4]++;
      geometry_read_since[geometry_address] = 1'b1;
      if (geometry_pending[geometry_address]) begin
        writes_used[4]++;
        geometry_pending[geometry_address] = 1'b0;
      end
    end
    if (geometry_enable & geometry_write) begin
      writes[4]++;
      if (geometry_pending[geometry_address]) writes_overwritten[4]++;
      geometry_pending[geometry_address] = 1'b1;
      geometry_read_since[geometry_address] = 1'b0;
    end
    reads_used[4] = parker_writes;

    // Report each configuration
    if (config_reload & advance) begin
      sections++;
      if (trace) show("section");
    end
  end

  function automatic void show(input string tag);
    for (int p = 0; p < PORTS; p++) begin
      $display("sram_use: %s %0d cycle %0d %s reads %0d used %0d fresh %0d writes %0d used %0d overwritten %0d",
               tag, sections, cycles, port_key[p], reads[p], reads_used[p], reads_fresh[p], writes[p],
               writes_used[p], writes_overwritten[p]);
    end
  endfunction

  // Format table rows
  localparam int COLUMNS = 7;
  int widths [COLUMNS] = '{32, 8, 8, 8, 8, 8, 11};

  function automatic string row(input string entries [COLUMNS]);
    string line;
    line = "";
    for (int c = 0; c < COLUMNS; c++) begin
      string text;
      text = entries[c];
      while (text.len() < widths[c] && c < COLUMNS - 1) text = {text, " "};
      line = c == 0 ? text : {line, "  ", text};
    end
    return line;
  endfunction

  function automatic string rule();
    string line;
    line = "";
    for (int c = 0; c < COLUMNS; c++) begin
      string text;
      text = "";
      while (text.len() < widths[c]) text = {text, "="};
      line = c == 0 ? text : {line, "  ", text};
    end
    return line;
  endfunction

  // Write the table at the end
  final begin
    int handle;
    show("end");
    handle = $fopen(out_path, "w");
    if (handle == 0) begin
      $error("sram_use: cannot open %s", out_path);
    end else begin
      $fdisplay(handle, "%s", rule());
      $fdisplay(handle, "%s", row('{"port", "reads", "used", "fresh", "writes", "used", "overwritten"}));
      $fdisplay(handle, "%s", rule());
      for (int p = 0; p < PORTS; p++) begin
        $fdisplay(handle, "%s", row('{port_name[p], $sformatf("%0d", reads[p]), $sformatf("%0d", reads_used[p]),
                                      $sformatf("%0d", reads_fresh[p]), $sformatf("%0d", writes[p]),
                                      $sformatf("%0d", writes_used[p]), $sformatf("%0d", writes_overwritten[p])}));
      end
      $fdisplay(handle, "%s", rule());
      $fdisplay(handle, "");
      $fdisplay(handle, "Counts over %0d clock cycles. Fresh reads return a word not read since its last write.", cycles);
      $fdisplay(handle, "");
      $fdisplay(handle, "============  =============================================================================");
      $fdisplay(handle, "access        used when");
      $fdisplay(handle, "============  =============================================================================");
      $fdisplay(handle, "ring read     the group is a valid sample and the bank holds row 0, or row 1 with a fraction");
      $fdisplay(handle, "              other than zero");
      $fdisplay(handle, "ring write    a used ring read reads the word before it is written again");
      $fdisplay(handle, "weight read   the token is valid (every weight read feeds a valid output group)");
      $fdisplay(handle, "weight write  a weight read reads the 16-bit half before it is written again");
      $fdisplay(handle, "table read    the Parker pass writes the column's weight (counted as Parker weight writes)");
      $fdisplay(handle, "table write   the Parker unit reads the entry before it is written again");
      $fdisplay(handle, "============  =============================================================================");
      $fclose(handle);
    end
    // Report each macro port
    // The lo and hi macros of a ring bank share enables and addresses, so they share their counts.
    for (int p = 0; p < PORTS; p++) begin
      for (int copy = 0; copy < (p < 2 ? 2 : 1); copy++) begin
        string macro;
        macro = p < 2 ? $sformatf("u_ring.u_ring_%s_%s.u_macro", p == 0 ? "even" : "odd", copy == 0 ? "lo" : "hi")
                      : (p == 2 ? "u_weight_lo.u_macro" : (p == 3 ? "u_weight_hi.u_macro" : "u_geometry.u_macro"));
        if (p < 4) begin
          $display("sram_use: %s port A reads %0d used %0d (%0.4f and %0.4f per cycle)", macro, reads[p],
                   reads_used[p], real'(reads[p]) / real'(cycles), real'(reads_used[p]) / real'(cycles));
          $display("sram_use: %s port B writes %0d used %0d (%0.4f and %0.4f per cycle)", macro, writes[p],
                   writes_used[p], real'(writes[p]) / real'(cycles), real'(writes_used[p]) / real'(cycles));
        end else begin
          $display("sram_use: %s port A reads %0d used %0d, writes %0d used %0d (%0.4f accesses per cycle)", macro,
                   reads[p], reads_used[p], writes[p], writes_used[p], real'(reads[p] + writes[p]) / real'(cycles));
        end
      end
    end
  end

endmodule

bind tabby_pwu sram_use u_sram_use (.*);

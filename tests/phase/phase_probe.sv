// Divided-clock phase probe

package phase_pkg;

  // Core clock period and edge tolerance, in ns
  realtime core_period = 1.25;
  realtime tolerance = 0.001;

  // Set by the testbench in functional mode once a proper reset has started
  bit functional;

  // Set by the testbench for resets that follow shift mode, where the divider state is arbitrary
  bit after_shift;

  // Loads arbitrary state into the clock units, as a scan shift would
  event scramble;
  logic [31:0] scramble_bits;

  typedef struct {
    string   path;
    int      resets;
    int      releases_in_order;
    int      releases_after_shift;
    int      half_edges;
    int      quarter_edges;
    realtime worst_skew;
    int      core_reset_edges;
    int      half_reset_edges;
    int      quarter_reset_edges;
    realtime shortest_stop;
    int      errors;
  } row_t;

  row_t rows[$];

  function automatic int enroll(string path);
    row_t row;
    row.path = path;
    row.resets = 0;
    row.releases_in_order = 0;
    row.releases_after_shift = 0;
    row.half_edges = 0;
    row.quarter_edges = 0;
    row.worst_skew = 0.0;
    row.core_reset_edges = -1;
    row.half_reset_edges = -1;
    row.quarter_reset_edges = -1;
    row.shortest_stop = -1.0;
    row.errors = 0;
    rows.push_back(row);
    return rows.size() - 1;
  endfunction

  function automatic int keep_min(int current, int value);
    if (current < 0 || value < current) begin
      return value;
    end
    return current;
  endfunction

endpackage

module phase_probe (
  input logic core_clk,
  input logic half_clk,
  input logic quarter_clk,
  input logic core_rst_n,
  input logic half_rst_n,
  input logic quarter_rst_n
);

  import phase_pkg::*;

  // Delay of each deferred check, well inside one core_clk phase
  localparam realtime CHECK_DELAY = 0.1;

  int      index;
  string   path;
  realtime core_rise = -1.0;
  realtime half_rise = -1.0;
  realtime quarter_rise = -1.0;
  realtime half_last = -1.0;
  realtime quarter_last = -1.0;
  realtime quarter_release = -1.0;
  realtime half_release = -1.0;
  realtime half_low_start = -1.0;
  realtime quarter_low_start = -1.0;
  realtime half_stop = 0.0;
  realtime quarter_stop = 0.0;
  int      core_low_edges;
  int      half_low_edges;
  int      quarter_low_edges;

  // Name the row after the partition
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    index = enroll(path);
  end

  function automatic realtime distance(realtime a, realtime b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic void fail(string message);
    rows[index].errors++;
    $error("%s: %s", path, message);
  endfunction

  function automatic void note_skew(realtime skew);
    if (skew > rows[index].worst_skew) begin
      rows[index].worst_skew = skew;
    end
  endfunction

  function automatic bit checking();
    return functional && core_rst_n === 1'b1;
  endfunction

  // Record rising edges
  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  always @(posedge half_clk) begin
    half_rise = $realtime;
  end

  always @(posedge quarter_clk) begin
    quarter_rise = $realtime;
  end

  // Forget edge history across a reset
  always @(negedge core_rst_n) begin
    half_last = -1.0;
    quarter_last = -1.0;
  end

  // Check every half_clk edge against core_clk
  always begin
    realtime now;
    realtime skew;
    bit      rising;
    @(half_clk);
    now = $realtime;
    rising = (half_clk === 1'b1);
    if (checking()) begin
      if (half_last >= 0.0 && distance(now - half_last, core_period) > tolerance) begin
        fail($sformatf("half_clk phase of %0.3f ns", now - half_last));
      end
      half_last = now;
      if (rising) begin
        rows[index].half_edges++;
      end
      #(CHECK_DELAY);
      skew = distance(now, core_rise);
      note_skew(skew);
      if (skew > tolerance) begin
        fail($sformatf("half_clk edge at %0.3f ns is %0.3f ns from core_clk", now, skew));
      end
    end else begin
      half_last = -1.0;
    end
  end

  // Check every quarter_clk edge against core_clk, and its rise against half_clk
  always begin
    realtime now;
    realtime skew;
    bit      rising;
    @(quarter_clk);
    now = $realtime;
    rising = (quarter_clk === 1'b1);
    if (checking()) begin
      if (quarter_last >= 0.0 && distance(now - quarter_last, 2.0 * core_period) > tolerance) begin
        fail($sformatf("quarter_clk phase of %0.3f ns", now - quarter_last));
      end
      quarter_last = now;
      if (rising) begin
        rows[index].quarter_edges++;
      end
      #(CHECK_DELAY);
      skew = distance(now, core_rise);
      note_skew(skew);
      if (skew > tolerance) begin
        fail($sformatf("quarter_clk edge at %0.3f ns is %0.3f ns from core_clk", now, skew));
      end
      if (rising && distance(now, half_rise) > tolerance) begin
        fail($sformatf("quarter_clk rise at %0.3f ns has no half_clk rise", now));
      end
    end else begin
      quarter_last = -1.0;
    end
  end

  // Count the edges that each domain sees in reset
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
    end
  end

  always @(posedge half_clk) begin
    if (half_rst_n === 1'b0) begin
      half_low_edges++;
    end
  end

  always @(posedge quarter_clk) begin
    if (quarter_rst_n === 1'b0) begin
      quarter_low_edges++;
    end
  end

  always @(negedge core_rst_n) begin
    core_low_edges = 0;
  end

  always @(negedge half_rst_n) begin
    half_low_edges = 0;
  end

  always @(negedge quarter_rst_n) begin
    quarter_low_edges = 0;
  end

  // Measure the longest low phase of each divided clock in reset
  always @(negedge core_rst_n) begin
    half_stop = 0.0;
    quarter_stop = 0.0;
  end

  always @(half_clk) begin
    if (half_clk === 1'b0) begin
      half_low_start = $realtime;
    end else if (half_low_start >= 0.0 && core_rst_n === 1'b0 && $realtime - half_low_start > half_stop) begin
      half_stop = $realtime - half_low_start;
    end
  end

  always @(quarter_clk) begin
    if (quarter_clk === 1'b0) begin
      quarter_low_start = $realtime;
    end else if (quarter_low_start >= 0.0 && core_rst_n === 1'b0 && $realtime - quarter_low_start > quarter_stop) begin
      quarter_stop = $realtime - quarter_low_start;
    end
  end

  // Check the release order and phase
  always @(posedge quarter_rst_n) begin
    quarter_release = $realtime;
    if (functional) begin
      rows[index].quarter_reset_edges = keep_min(rows[index].quarter_reset_edges, quarter_low_edges);
    end
  end

  always @(posedge half_rst_n) begin
    half_release = $realtime;
    if (functional) begin
      rows[index].half_reset_edges = keep_min(rows[index].half_reset_edges, half_low_edges);
    end
  end

  always @(posedge core_rst_n) begin
    realtime now;
    realtime stop;
    now = $realtime;
    if (functional) begin
      rows[index].resets++;
      rows[index].core_reset_edges = keep_min(rows[index].core_reset_edges, core_low_edges);
      stop = (half_stop < quarter_stop) ? half_stop : quarter_stop;
      if (!after_shift && (rows[index].shortest_stop < 0.0 || stop < rows[index].shortest_stop)) begin
        rows[index].shortest_stop = stop;
      end
      if (!after_shift && stop < 4.0 * core_period - tolerance) begin
        fail($sformatf("divided clocks held low for only %0.3f ns in reset", stop));
      end
      #(CHECK_DELAY);
      if (distance(now, quarter_rise) > tolerance) begin
        fail($sformatf("core_rst_n rose at %0.3f ns, off a quarter_clk rise", now));
      end else if (distance(half_release - quarter_release, 4.0 * core_period) > tolerance) begin
        fail($sformatf("half_rst_n rose %0.3f ns after quarter_rst_n", half_release - quarter_release));
      end else if (distance(now - half_release, 4.0 * core_period) > tolerance) begin
        fail($sformatf("core_rst_n rose %0.3f ns after half_rst_n", now - half_release));
      end else begin
        rows[index].releases_in_order++;
        if (after_shift) begin
          rows[index].releases_after_shift++;
        end
      end
    end
  end

endmodule

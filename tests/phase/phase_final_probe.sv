// Divided-clock phase probe at the partition's pins

package phase_final_pkg;

  localparam int STAGES = 2;

  // Set by the testbench: functional clocks running, the stage of the run, and shift
  // mode left with core_rst_n high and not asserted since
  bit functional;
  int stage;
  bit unreset;

  string stage_names[STAGES] = '{"after reset", "after shift"};

  typedef struct {
    int      core_edges;
    int      half_edges;
    int      quarter_edges;
    realtime worst_error;
    int      wrong_edges;
    int      restarts;
    int      shortest_stop;
    int      resets;
    int      releases_in_order;
    int      unreset_releases;
    int      shortest_gap;
    int      longest_gap;
    int      core_reset_edges;
    int      half_reset_edges;
    int      quarter_reset_edges;
    int      errors;
  } counts_t;

  typedef struct {
    string   path;
    counts_t counts[STAGES];
  } row_t;

  row_t rows[$];

  function automatic int enroll(string path);
    row_t row;
    row.path = path;
    for (int stage = 0; stage < STAGES; stage++) begin
      row.counts[stage] = '{default: 0};
      row.counts[stage].worst_error = 0.0;
      row.counts[stage].shortest_stop = -1;
      row.counts[stage].shortest_gap = -1;
      row.counts[stage].longest_gap = -1;
      row.counts[stage].core_reset_edges = -1;
      row.counts[stage].half_reset_edges = -1;
      row.counts[stage].quarter_reset_edges = -1;
    end
    rows.push_back(row);
    return rows.size() - 1;
  endfunction

  function automatic int keep_min(int current, int value);
    return (current < 0 || value < current) ? value : current;
  endfunction

  function automatic int keep_max(int current, int value);
    return (current < 0 || value > current) ? value : current;
  endfunction

endpackage

module phase_final_probe (
  input logic core_clk,
  input logic half_clk,
  input logic quarter_clk,
  input logic core_rst_n,
  input logic half_rst_n,
  input logic quarter_rst_n
);

  import phase_final_pkg::*;

  // Sample point after each core_clk rise, and the tolerance of an aligned edge, in ns
  localparam realtime SAMPLE_DELAY = 0.1;
  localparam realtime TOLERANCE = 0.001;

  int      index;
  string   path;
  int      edge_count;
  realtime core_rise = -1.0;
  realtime half_rise = -1.0;
  realtime quarter_rise = -1.0;
  int      half_rises;
  int      quarter_rises;
  logic    core_previous;
  logic    half_previous;
  logic    quarter_previous;
  bit      running;
  bit      defined;
  int      reference = -1;
  int      low_run;
  int      stop_length;
  bit      stopped;
  bit      missing;
  logic    core_reset;
  logic    half_reset;
  logic    quarter_reset;
  int      quarter_release = -1;
  int      half_release = -1;
  int      core_low_edges;
  int      half_low_edges;
  int      quarter_low_edges;
  int      half_held;
  int      quarter_held;
  bit      scan_data;

  // Name the row after the partition instance
  initial begin
    string full;
    full = $sformatf("%m");
    path = full;
    for (int i = full.len() - 1, dots = 0; i > 0; i--) begin
      if (full[i] == ".") begin
        dots++;
        if (dots == 1) begin
          path = full.substr(0, i - 1);
        end else begin
          path = path.substr(i + 1, path.len() - 1);
          break;
        end
      end
    end
    index = enroll(path);
  end

  function automatic void fail(string message);
    rows[index].counts[stage].errors++;
    $error("phase: %s %s: %s", path, stage_names[stage], message);
  endfunction

  // Record rises from a known low
  always @(core_clk) begin
    if (core_previous === 1'b0 && core_clk === 1'b1) begin
      core_rise = $realtime;
      edge_count++;
    end
    core_previous = core_clk;
  end

  always @(half_clk) begin
    if (half_previous === 1'b0 && half_clk === 1'b1) begin
      half_rise = $realtime;
      half_rises++;
    end
    half_previous = half_clk;
  end

  always @(quarter_clk) begin
    if (quarter_previous === 1'b0 && quarter_clk === 1'b1) begin
      quarter_rise = $realtime;
      quarter_rises++;
    end
    quarter_previous = quarter_clk;
  end

  // Judge a divided clock's rises since the last sample against this core_clk rise
  function automatic bit judge_rise(string name, int rises, realtime rise);
    realtime error;
    if (rises == 0) begin
      return 1'b0;
    end
    if (rises > 1) begin
      fail($sformatf("%0d %s rises within one core_clk cycle", rises, name));
    end
    error = (rise > core_rise) ? rise - core_rise : core_rise - rise;
    if (error > rows[index].counts[stage].worst_error) begin
      rows[index].counts[stage].worst_error = error;
    end
    if (error > TOLERANCE) begin
      fail($sformatf("%s rise at %0.3f ns is %0.3f ns from the core_clk rise", name, rise, error));
    end
    return 1'b1;
  endfunction

  // Sample after every core_clk rise
  always begin
    @(posedge core_clk);
    #(SAMPLE_DELAY);
    sample();
  end

  task automatic sample();
    bit      half_rose;
    bit      quarter_rose;
    bit      absent;
    int      offset;
    logic    core_now;
    logic    half_now;
    logic    quarter_now;

    // Start over whenever the functional clocks stop
    if (!functional || core_previous !== 1'b1) begin
      running = 1'b0;
      half_rises = 0;
      quarter_rises = 0;
      return;
    end
    if (!running) begin
      running = 1'b1;
      reference = -1;
      low_run = 0;
      stopped = 1'b0;
      missing = 1'b0;
      quarter_release = -1;
      half_release = -1;
      scan_data = unreset;
      core_low_edges = 0;
      half_low_edges = 0;
      quarter_low_edges = 0;
      core_reset = core_rst_n;
      half_reset = half_rst_n;
      quarter_reset = quarter_rst_n;
      half_rises = 0;
      quarter_rises = 0;
      return;
    end

    // Count the edges and judge their distance from core_clk
    half_rose = judge_rise("half_clk", half_rises, half_rise);
    quarter_rose = judge_rise("quarter_clk", quarter_rises, quarter_rise);
    half_rises = 0;
    quarter_rises = 0;
    rows[index].counts[stage].core_edges++;
    rows[index].counts[stage].half_edges += half_rose;
    rows[index].counts[stage].quarter_edges += quarter_rose;

    // Refuse unknown clocks once both have been known
    if ($isunknown({half_clk, quarter_clk})) begin
      if (defined) begin
        fail($sformatf("divided clocks unknown at %0.3f ns", $realtime));
      end
      return;
    end
    defined = 1'b1;

    // Check each rise against the phase reference: every 2nd and every 4th core_clk rise
    if (reference >= 0) begin
      offset = edge_count - reference;
      if (half_rose && offset % 2 != 0) begin
        rows[index].counts[stage].wrong_edges++;
        fail($sformatf("half_clk rise at %0.3f ns, %0d core_clk cycles after the phase reference", core_rise, offset));
      end
      if (quarter_rose && offset % 4 != 0) begin
        rows[index].counts[stage].wrong_edges++;
        fail($sformatf("quarter_clk rise at %0.3f ns, %0d core_clk cycles after the phase reference", core_rise, offset));
      end
      absent = (!half_rose && offset % 2 == 0) || (!quarter_rose && offset % 4 == 0);
    end

    // Take both clocks low on two samples as a stop, which a reset causes
    stop_length = low_run;
    low_run = (half_clk === 1'b0 && quarter_clk === 1'b0) ? low_run + 1 : 0;
    if (low_run >= 2) begin
      stopped = 1'b1;
      reference = -1;
      missing = 1'b0;
      absent = 1'b0;
    end

    // Refuse a rise missed one sample ago that no stop explains
    if (missing) begin
      rows[index].counts[stage].wrong_edges++;
      fail($sformatf("divided clock rise missing one core_clk cycle before %0.3f ns, without a stop", core_rise));
    end
    missing = absent;

    // Take the restart after a stop as the reference, where both clocks must rise
    if (stopped && (half_rose || quarter_rose)) begin
      stopped = 1'b0;
      rows[index].counts[stage].restarts++;
      if (!(half_rose && quarter_rose)) begin
        rows[index].counts[stage].wrong_edges++;
        fail($sformatf("restart at %0.3f ns with %s rising alone", core_rise, half_rose ? "half_clk" : "quarter_clk"));
      end
      rows[index].counts[stage].shortest_stop = keep_min(rows[index].counts[stage].shortest_stop, stop_length);
      if (stage == 0 && stop_length < 4) begin
        fail($sformatf("divided clocks held low for only %0d core_clk cycles", stop_length));
      end
      reference = edge_count;
    end else if (!stopped && reference < 0 && quarter_rose) begin
      // Take the first quarter_clk rise where no stop gave a reference
      if (!half_rose) begin
        rows[index].counts[stage].wrong_edges++;
        fail($sformatf("quarter_clk rise at %0.3f ns without half_clk", core_rise));
      end
      reference = edge_count;
    end

    // Follow the reset pins
    core_now = core_rst_n;
    half_now = half_rst_n;
    quarter_now = quarter_rst_n;
    if (core_reset === 1'b0) begin
      core_low_edges++;
    end
    if (half_rose && half_reset === 1'b0) begin
      half_low_edges++;
    end
    if (quarter_rose && quarter_reset === 1'b0) begin
      quarter_low_edges++;
    end
    if (core_reset !== 1'b0 && core_now === 1'b0) begin
      core_low_edges = 0;
    end
    if (half_reset !== 1'b0 && half_now === 1'b0) begin
      half_low_edges = 0;
    end
    if (quarter_reset !== 1'b0 && quarter_now === 1'b0) begin
      quarter_low_edges = 0;
    end

    // Close the scan data window at the first sample after core_rst_n is asserted
    // After leaving shift mode with core_rst_n high, the reset controller's registers
    // hold scan data, which can release the pins in any order. Once core_rst_n is low no
    // pin can rise until the reset ends, so releases are judged again from here and the
    // edges in reset are counted from here.
    if (scan_data && !unreset) begin
      scan_data = 1'b0;
      core_low_edges = 0;
      half_low_edges = 0;
      quarter_low_edges = 0;
      quarter_release = -1;
      half_release = -1;
    end
    if (released(quarter_reset, quarter_now)) begin
      quarter_release = edge_count;
      quarter_held = quarter_low_edges;
    end
    if (released(half_reset, half_now)) begin
      half_release = edge_count;
      half_held = half_low_edges;
    end
    if (released(core_reset, core_now) && scan_data) begin
      rows[index].counts[stage].unreset_releases++;
      if (index == 0) begin
        $display("phase: %0.3f ns: %s released core_rst_n from scan data, with quarter_rst_n %b and half_rst_n %b, order not judged",
                 core_rise, path, quarter_now, half_now);
      end
      quarter_release = -1;
      half_release = -1;
    end else if (released(core_reset, core_now)) begin
      rows[index].counts[stage].resets++;
      judge_release();
      quarter_release = -1;
      half_release = -1;
    end
    core_reset = core_now;
    half_reset = half_now;
    quarter_reset = quarter_now;
  endtask

  function automatic bit released(logic earlier, logic now);
    return earlier === 1'b0 && now === 1'b1;
  endfunction

  // Check the release order at the pins: quarter, half, then core, a quarter_clk cycle apart
  function automatic void judge_release();
    int gap_half;
    int gap_core;
    if (quarter_release < 0 || half_release < 0) begin
      fail($sformatf("core_rst_n released at %0.3f ns before quarter_rst_n and half_rst_n", core_rise));
      return;
    end
    gap_half = half_release - quarter_release;
    gap_core = edge_count - half_release;
    if (index == 0) begin
      $display("phase: %0.3f ns: %s released quarter, half, core at core_clk cycles 0, %0d, %0d, after %0d/%0d/%0d edges in reset",
               core_rise, path, gap_half, gap_half + gap_core, core_low_edges, half_held, quarter_held);
    end
    rows[index].counts[stage].core_reset_edges = keep_min(rows[index].counts[stage].core_reset_edges, core_low_edges);
    rows[index].counts[stage].half_reset_edges = keep_min(rows[index].counts[stage].half_reset_edges, half_held);
    rows[index].counts[stage].quarter_reset_edges = keep_min(rows[index].counts[stage].quarter_reset_edges, quarter_held);
    rows[index].counts[stage].shortest_gap = keep_min(rows[index].counts[stage].shortest_gap, (gap_half < gap_core) ? gap_half : gap_core);
    rows[index].counts[stage].longest_gap = keep_max(rows[index].counts[stage].longest_gap, (gap_half > gap_core) ? gap_half : gap_core);
    if (gap_half != 4 || gap_core != 4) begin
      fail($sformatf("resets released %0d and %0d core_clk cycles apart, not 4 and 4", gap_half, gap_core));
    end else if (reference < 0 || (edge_count - reference) % 4 != 0) begin
      fail($sformatf("core_rst_n released at %0.3f ns off a quarter_clk rise", core_rise));
    end else begin
      rows[index].counts[stage].releases_in_order++;
    end
  endfunction

endmodule

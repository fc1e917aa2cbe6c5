// Synchronizer model with added latency

// Replaces rtl/cec_sync.sv in tests/sync_lag/run_sync_lag.sh only. A two-stage synchronizer can resolve one cycle
// late, and the twin beside it need not, so the run names the instances that lag and by how many cycles.
module cec_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stages;
  logic [2:0][WIDTH-1:0]        late_stages;
  string                        path;
  string                        leaf;
  string                        selected;
  int                           late_cycles;

  // Read the lagging instances and the lag
  initial begin
    path = $sformatf("%m");
    leaf = path;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        leaf = path.substr(i + 1, path.len() - 1);
        break;
      end
    end
    selected = "";
    late_cycles = 0;
    void'($value$plusargs("sync_lag=%s", selected));
    void'($value$plusargs("sync_lag_cycles=%d", late_cycles));
    if (late_cycles < 0 || late_cycles > 3) begin
      $display("cec_sync_lag: sync_lag_cycles %0d outside 0 to 3", late_cycles);
      $fatal(1);
    end

    // Match the instance name in the comma-separated list
    selected = {",", selected, ","};
    if (late_cycles > 0) begin
      bit named;
      named = 0;
      for (int i = 0; i + leaf.len() + 2 <= selected.len(); i++) begin
        if (selected.substr(i, i + leaf.len() + 1) == {",", leaf, ","}) begin
          named = 1;
        end
      end
      if (!named) begin
        late_cycles = 0;
      end
    end
    if (late_cycles > 0) begin
      $display("cec_sync_lag: %s resolves %0d cycles late", path, late_cycles);
    end
  end

  // Shift each bit through the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stages <= '0;
      late_stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], d};
      late_stages <= {late_stages[1:0], stages[STAGES-1]};
    end
  end

  assign q = (late_cycles > 0) ? late_stages[late_cycles-1] : stages[STAGES-1];

endmodule

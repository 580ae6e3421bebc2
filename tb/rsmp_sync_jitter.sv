// Bench model of rsmp_sync with the latency uncertainty of a real two-flop
// synchronizer. Every change at d is taken up at the next clk edge or one edge
// later, chosen with $urandom (seeded by the simulator's seed). Bits that are
// new at the same edge move together, so a Gray-coded bus never shows a code
// out of order. +sync_jitter=0 takes every change at the next edge, as the
// design's own synchronizer does, and so does every instance whose path ends
// in one of the names given with +sync_fixed=NAME,NAME. +sync_jitter=2 takes
// every change one edge late, the slowest that a real synchronizer gives.
// Every one-bit change taken late is recorded in the bench package with its
// instance and time, so that a bench can judge a read timed by it.
module rsmp_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] held_q;
  logic             enabled;
  logic             always_late;
  int               changes = 0;
  int               delayed = 0;
  string            path;

  initial begin
    int setting;
    string fixed;
    string name;
    enabled = 1'b1;
    always_late = 1'b0;
    if ($value$plusargs("sync_jitter=%d", setting)) begin
      enabled = setting != 0;
      always_late = setting == 2;
    end

    // comma-separated path endings held at the nominal latency
    path = $sformatf("%m");
    if ($value$plusargs("sync_fixed=%s", fixed)) begin
      name = "";
      for (int i = 0; i <= fixed.len(); i++) begin
        if (i == fixed.len() || fixed[i] == ",") begin
          if (name.len() > 0 && name.len() <= path.len()
              && path.substr(path.len() - name.len(), path.len() - 1) == name) begin
            enabled = 1'b0;
            $display("SYNC %m fixed at its nominal latency");
          end
          name = "";
        end else begin
          name = {name, fixed[i]};
        end
      end
    end
  end

  // A difference that d already showed at the edge before is taken at once. It remains only where the
  // reset was just released, and d has been stable since, so the first stage cannot miss it.
  logic [WIDTH-1:0] last_d;

  always @(posedge clk)
    last_d <= d;

  // a change held at one edge is always taken at the next
  always_ff @(posedge clk or negedge rst_n) begin
    logic [WIDTH-1:0] fresh;
    logic [WIDTH-1:0] take;
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
      held_q <= '0;
    end else begin
      fresh = (d ^ stage1_q) & (d ^ last_d) & ~held_q;
      take = d ^ stage1_q;
      if (fresh != '0) begin
        changes++;
        if (enabled && (always_late || $urandom % 2 == 1)) begin
          take = take & ~fresh;
          delayed++;
          if (WIDTH == 1) begin
            rsmp_tb_pkg::late_sync_paths.push_back(path);
            rsmp_tb_pkg::late_sync_ps.push_back(longint'($realtime / 1ps));
          end
        end
      end
      stage1_q <= (stage1_q & ~take) | (d & take);
      stage2_q <= stage1_q;
      held_q <= (d ^ stage1_q) & ~take;
    end
  end

  assign q = stage2_q;

  final
    $display("SYNC %m changes %0d delayed %0d", changes, delayed);

endmodule

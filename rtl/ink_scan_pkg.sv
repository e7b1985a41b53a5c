// ============================================================================
// ink_scan_pkg.sv : scan engine to slice interface
// ============================================================================

package ink_scan_pkg;

  // ==========================================================================
  // Engine to slices, registered in the engine, same word to all four
  // ==========================================================================

  // A slice acts on visit, fetch and writeback only when the bank field
  // names it. fetch and writeback make it reserve its pair in the next
  // cycle. defer and coded belong to the visited pair, pixel 0 in bit 0.
  typedef struct packed {
    logic       drop;
    logic       visit;
    logic [1:0] visit_bank;
    logic [2:0] pair;
    logic [1:0] defer;
    logic [1:0] coded;
    logic       fetch;
    logic [1:0] fetch_bank;
    logic [8:0] fetch_addr;
    logic       writeback;
    logic [1:0] writeback_bank;
  } slice_cmd_t;

  // ==========================================================================
  // Slice to engine, registered in the slice
  // ==========================================================================

  // cov and phase of the pair visited one cycle earlier, pixel 0 in [3:0].
  // defer_set and defer_clear ask for d = 1 and d = 0 on pixels of the held
  // word, whose defer bits are in the engine's defer buffer selected by
  // group.
  typedef struct packed {
    logic [7:0]  cov;
    logic [7:0]  phase;
    logic        group;
    logic [15:0] defer_set;
    logic [15:0] defer_clear;
  } slice_rsp_t;

endpackage

// Shared sizes and types
package csw_pkg;

  localparam int PORTS = 8;
  localparam int CELL_SLOTS = 36;
  localparam int WORDS = 14;
  localparam int PASSES = 6;
  localparam int SLOT_CYCLES = 120;
  localparam int PASS_CYCLES = 20;

  // Copy element on the copy lines, in the sorter, lanes and grant queues
  typedef struct packed {
    logic       valid;
    logic [2:0] port;
    logic [5:0] slot;
    logic [2:0] output_port;
    logic [9:0] stamp;
    logic [8:0] egress;
    logic [3:0] pt_clp;
  } copy_t;

endpackage

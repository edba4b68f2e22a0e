// Header cache definitions

package hdr_pkg;

  // Geometry
  localparam int THREADS = 32;
  localparam int WINDOW_BYTES = 256;
  localparam int BANKS = 4;
  localparam int SLICES = 8;
  localparam int PB_PORTS = 4;
  localparam int LINE_ADDR_BITS = 24;

  // Thread request operations
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_INSERT = 3'd2;
  localparam logic [2:0] OP_DELETE = 3'd3;
  localparam logic [2:0] OP_COMMIT = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;
  localparam logic [2:0] OP_RELEASE = 3'd6;

  // Response status
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_NOT_READY = 2'd1;
  localparam logic [1:0] ST_BAD_ARG = 2'd2;
  localparam logic [1:0] ST_BAD_OP = 2'd3;

  // Window states
  localparam logic [1:0] WIN_EMPTY = 2'd0;
  localparam logic [1:0] WIN_FILLING = 2'd1;
  localparam logic [1:0] WIN_READY = 2'd2;
  localparam logic [1:0] WIN_COMMITTING = 2'd3;

  // Fill beat kinds
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_TAIL = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;

endpackage

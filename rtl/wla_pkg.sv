// Shared constants
package wla_pkg;

  // log geometry
  localparam int LSN_W = 40;
  localparam int UNIT_BYTES = 16;
  localparam int SEG_BYTES = 8192;
  localparam int BUFFER_BYTES = 131072;
  localparam int MAX_PAYLOAD_BYTES = 8160;
  localparam int MAX_RECORD_UNITS = 512;

  // lane sizing
  localparam int WQ_DEPTH = 2;
  localparam int XBAR_LOOP = 5;
  localparam int REQ_OUTSTANDING = 6;
  localparam int UNDONE_RECORDS = 16;

  // top sizing
  localparam int SEG_IDS = 16;
  localparam int COMMIT_ENTRIES = 1024;

  typedef logic [LSN_W-1:0] lsn_t;

  // b is after a, modulo 2^40
  function automatic logic lsn_after(input lsn_t a, input lsn_t b);
    lsn_t diff;
    diff = b - a;
    return (diff != '0) && !diff[LSN_W-1];
  endfunction

  // b is at or after a, modulo 2^40
  function automatic logic lsn_at_or_after(input lsn_t a, input lsn_t b);
    lsn_t diff;
    diff = b - a;
    return !diff[LSN_W-1];
  endfunction

endpackage

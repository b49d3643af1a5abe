// PKTZ shared types

package pktz_pkg;

  localparam int NUM_STREAMS = 8;
  localparam int STREAM_BITS = 3;
  localparam int POS_BITS = 16;
  localparam int ROW_BITS = 8;
  localparam int BANK_ROWS = 256;
  localparam int TAG_BITS = 6;
  localparam int LANES = 5;
  localparam int WORD_BITS = 64;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;

  // stream settings, registered in the configuration block
  typedef struct packed {
    logic        enable;
    logic [1:0]  format;
    logic [3:0]  pg_octets;
    logic [2:0]  pg_pixels;
    logic [15:0] line_pixels;
    logic [15:0] line_octets;
    logic [10:0] line_beats;
    logic [14:0] frame_lines;
    logic [10:0] payload_pgroups;
    logic [14:0] payload_octets;
    logic [12:0] payload_pixels;
    logic [6:0]  pt;
    logic [31:0] ssrc;
    logic [31:0] seq;
    logic [31:0] timestamp;
    logic [7:0]  ring_base;
    logic [10:0] ring_beats;
  } stream_cfg_t;

  // one packet, from the scheduler to the header unit
  typedef struct packed {
    logic [2:0]  stream;
    logic        marker;
    logic        two_srd;
    logic [31:0] seq;
    logic [31:0] timestamp;
    logic [6:0]  pt;
    logic [31:0] ssrc;
    logic [15:0] srd1_length;
    logic [14:0] srd1_row;
    logic [14:0] srd1_offset;
    logic [15:0] srd2_length;
  } packet_hdr_t;

endpackage

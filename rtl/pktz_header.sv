// Packet header unit

module pktz_header
  import pktz_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   hdr_push,
  input  packet_hdr_t            hdr_info,
  output logic                   hdr_room,

  input  logic                   rot_valid,
  input  logic [BEAT_BITS-1:0]   rot_data,
  input  logic                   rot_first,
  input  logic                   rot_last,
  input  logic [STREAM_BITS-1:0] rot_stream,
  input  logic [5:0]             rot_bytes,

  output logic                   beat_valid,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic [BEAT_BYTES-1:0]  beat_keep,
  output logic [3:0]             beat_user,
  output logic                   beat_last
);

  localparam int HDR_DEPTH = 4;
  localparam int BASE_OCTETS = 20;
  localparam int FULL_OCTETS = 26;

  logic [1:0]                  write_ptr;
  logic [1:0]                  read_ptr;
  logic [2:0]                  hdr_count;
  logic [2:0]                  hdr_count_next;
  logic                        hdr_pop;
  packet_hdr_t [HDR_DEPTH-1:0] hdr_entries;

  // The stream field is left unread because the rotator carries the stream
  // with every beat.
  /* verilator lint_off UNUSEDSIGNAL */
  packet_hdr_t                 head;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [14:0]                 next_row;
  logic                        head_two_srd;
  logic [7:0]                  header_octet [FULL_OCTETS];
  logic [BEAT_BITS-1:0]        merged_data;
  logic [BEAT_BYTES-1:0]       merged_keep;

  // store headers in gated entries
  for (genvar i = 0; i < HDR_DEPTH; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    packet_hdr_t entry;

    assign entry_write = hdr_push & (write_ptr == 2'(i));

    pktz_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= hdr_info;
    end

    assign hdr_entries[i] = entry;
  end

  // pop at the first beat of a packet
  assign hdr_pop = rot_valid & rot_first;
  assign hdr_count_next = hdr_count + 3'(hdr_push) - 3'(hdr_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      hdr_count <= '0;
      hdr_room  <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(hdr_push);
      read_ptr  <= read_ptr + 2'(hdr_pop);
      hdr_count <= hdr_count_next;
      hdr_room  <= hdr_count_next != 3'(HDR_DEPTH);
    end
  end

  // lay out the header octets
  assign head = hdr_entries[read_ptr];
  assign head_two_srd = head.two_srd;
  assign next_row = head.srd1_row + 15'd1;

  assign header_octet[0]  = 8'h80;
  assign header_octet[1]  = {head.marker, head.pt};
  assign header_octet[2]  = head.seq[15:8];
  assign header_octet[3]  = head.seq[7:0];
  assign header_octet[4]  = head.timestamp[31:24];
  assign header_octet[5]  = head.timestamp[23:16];
  assign header_octet[6]  = head.timestamp[15:8];
  assign header_octet[7]  = head.timestamp[7:0];
  assign header_octet[8]  = head.ssrc[31:24];
  assign header_octet[9]  = head.ssrc[23:16];
  assign header_octet[10] = head.ssrc[15:8];
  assign header_octet[11] = head.ssrc[7:0];
  assign header_octet[12] = head.seq[31:24];
  assign header_octet[13] = head.seq[23:16];
  assign header_octet[14] = head.srd1_length[15:8];
  assign header_octet[15] = head.srd1_length[7:0];
  assign header_octet[16] = {1'b0, head.srd1_row[14:8]};
  assign header_octet[17] = head.srd1_row[7:0];
  assign header_octet[18] = {head.two_srd, head.srd1_offset[14:8]};
  assign header_octet[19] = head.srd1_offset[7:0];
  assign header_octet[20] = head.srd2_length[15:8];
  assign header_octet[21] = head.srd2_length[7:0];
  assign header_octet[22] = {1'b0, next_row[14:8]};
  assign header_octet[23] = next_row[7:0];
  assign header_octet[24] = 8'h00;
  assign header_octet[25] = 8'h00;

  // merge the header into the first beat
  always_comb begin
    merged_data = rot_data;
    if (rot_first) begin
      for (int k = 0; k < BASE_OCTETS; k++) begin
        merged_data[8*k +: 8] = header_octet[k];
      end
      if (head_two_srd) begin
        for (int k = BASE_OCTETS; k < FULL_OCTETS; k++) begin
          merged_data[8*k +: 8] = header_octet[k];
        end
      end
    end
  end

  // keep the valid octets of a last beat
  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      merged_keep[k] = ~rot_last | (6'(k) < rot_bytes);
    end
  end

  // register the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rot_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= merged_data;
    beat_keep <= merged_keep;
    beat_user <= {rot_first, rot_stream};
    beat_last <= rot_last;
  end

endmodule

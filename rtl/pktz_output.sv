// Packet output queue

module pktz_output
  import pktz_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [BEAT_BYTES-1:0] beat_keep,
  input  logic [3:0]            beat_user,
  input  logic                  beat_last,

  input  logic                  beat_issue,
  output logic                  credit_ok,

  output logic [BEAT_BITS-1:0]  m_packet_tdata,
  output logic [BEAT_BYTES-1:0] m_packet_tkeep,
  output logic [3:0]            m_packet_tuser,
  output logic                  m_packet_tlast,
  output logic                  m_packet_tvalid,
  input  logic                  m_packet_tready
);

  typedef struct packed {
    logic [3:0]           user;
    logic                 last;
    logic [4:0]           kept_octets;
    logic [BEAT_BITS-1:0] data;
  } queued_beat_t;

  // A beat holds a credit from the cycle that loads G0 until its transfer.
  // Seven beats sit between G0 and the G6 register, one more waits for the
  // credit of its transfer to return, and one is being issued, so the eight
  // queue entries and the output register hold CREDIT_LIMIT beats.
  localparam int INDEX_BITS = 3;
  localparam int QUEUE_DEPTH = 1 << INDEX_BITS;
  localparam int CREDIT_LIMIT = QUEUE_DEPTH + 1;

  queued_beat_t                   incoming;
  queued_beat_t                   queue_head;
  queued_beat_t [QUEUE_DEPTH-1:0] queue_entries;
  logic [BEAT_BYTES-1:0]          queue_keep;
  logic [4:0]                     kept_octets;
  logic [4:0]                     head_kept_octets;

  logic [INDEX_BITS:0] write_ptr;
  logic [INDEX_BITS:0] read_ptr;
  logic                queue_empty;
  logic                queue_write;
  logic                queue_read;
  logic                out_free;
  logic                out_load;
  logic                out_enable;
  logic                out_pop;
  logic                out_clk;
  logic [3:0]          outstanding;
  logic [3:0]          outstanding_next;

  // Queue a beat's kept octet count in place of its tkeep, to save 27 flops
  // an entry. The header unit keeps either all octets or the low octets of a
  // last beat, so the count restores tkeep exactly (0 stands for all 32).
  always_comb begin
    kept_octets = '0;
    for (int k = 0; k < BEAT_BYTES - 1; k++) begin
      kept_octets = kept_octets | ({5{beat_keep[k] & ~beat_keep[k+1]}} & 5'(k + 1));
    end
  end

  // steer the incoming beat
  assign incoming = {beat_user, beat_last, kept_octets, beat_data};
  assign queue_empty = write_ptr == read_ptr;
  assign out_pop = m_packet_tvalid & m_packet_tready;
  assign out_free = ~m_packet_tvalid | m_packet_tready;
  assign out_load = out_free & (beat_valid | ~queue_empty);
  assign queue_read = out_free & ~queue_empty;
  assign queue_write = beat_valid & ~(out_free & queue_empty);

  // store queued beats in gated entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    queued_beat_t entry;

    assign entry_write = queue_write & (write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(i));

    pktz_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign queue_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      write_ptr <= write_ptr + (INDEX_BITS+1)'(queue_write);
      read_ptr  <= read_ptr + (INDEX_BITS+1)'(queue_read);
    end
  end

  // load the output register
  assign queue_head = queue_entries[read_ptr[INDEX_BITS-1:0]];
  assign head_kept_octets = queue_head.kept_octets;

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      queue_keep[k] = (head_kept_octets == 5'd0) | (5'(k) < head_kept_octets);
    end
  end

  // Open the gate during reset so that the control fields of the output
  // register clear at the same edge as tvalid.
  assign out_enable = out_load | rst;

  pktz_clock_gate u_out_clock_gate (
    .clk       (clk),
    .enable    (out_enable),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // take the queue head, or the incoming beat when the queue is empty
  always_ff @(posedge out_clk) begin
    if (queue_empty) begin
      m_packet_tdata <= beat_data;
    end else begin
      m_packet_tdata <= queue_head.data;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      m_packet_tkeep <= '0;
      m_packet_tuser <= '0;
      m_packet_tlast <= 1'b0;
    end else if (queue_empty) begin
      m_packet_tkeep <= beat_keep;
      m_packet_tuser <= beat_user;
      m_packet_tlast <= beat_last;
    end else begin
      m_packet_tkeep <= queue_keep;
      m_packet_tuser <= queue_head.user;
      m_packet_tlast <= queue_head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_packet_tvalid <= 1'b0;
    end else begin
      m_packet_tvalid <= ~out_free | beat_valid | ~queue_empty;
    end
  end

  // count beats issued and not yet sent
  assign outstanding_next = outstanding + 4'(beat_issue) - 4'(out_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      credit_ok   <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      credit_ok   <= outstanding_next < 4'(CREDIT_LIMIT);
    end
  end

endmodule

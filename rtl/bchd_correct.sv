// Correction and output stage. Flip-mask bits from the Chien search are gathered into 34-bit slot words, and a
// word is read from the slot in the cycle its last mask bit arrives, so the read data meets a complete mask word
// and is corrected straight off the macro. The last two corrected words form a window from which 32-bit beats
// are cut, and beats leave through a two-entry skid buffer. Beat 255 waits for the search status. The search is
// held only when a read is due and the window still has a beat that needs the older word.
module bchd_correct #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mask_valid,
  output logic             mask_ready,
  input  logic [LANES-1:0] mask,
  input  logic             mask_first,
  input  logic             mask_last,
  input  logic [2:0]       mask_slot,
  input  logic             mask_framing,
  input  logic [15:0]      search_status,

  output logic             corr_read_enable,
  output logic [2:0]       corr_read_slot,
  output logic [7:0]       corr_read_address,
  input  logic [33:0]      corr_read_data,
  output logic             slot_release,

  output logic [31:0]      m_axis_tdata,
  output logic [15:0]      m_axis_tuser,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,

  output logic             codeword_done,
  output logic [15:0]      codeword_status
);

  import bchd_pkg::*;

  localparam int PADDING = padding_bits(LANES);
  localparam int GATHER_BITS = WORD_BITS + LANES;
  localparam int LAST_DATA_WORD = (N_DATA_BITS + WORD_BITS - 1) / WORD_BITS - 1;
  localparam int WINDOW_BITS = 2 * WORD_BITS;
  localparam int LAST_BEAT = N_BEATS_OUT - 1;
  localparam int READY_OFFSET = WINDOW_BITS - BEAT_BITS;

  // Mask gathering. The fill starts at 0 for every codeword and is kept with a flag saying the next full group
  // completes a word, so the read request and the stall come straight from flops.
  logic [WORD_BITS-1:0]   gather;
  logic [5:0]             gather_fill;
  logic                   gather_completes;
  logic [7:0]             word_index;
  logic                   data_done;
  logic [LANES-1:0]       group_bits;
  logic [5:0]             group_count;
  logic [GATHER_BITS-1:0] gathered;
  logic [6:0]             gathered_fill;
  logic [5:0]             fill_next;
  logic                   read_needed;
  logic                   read_allowed;

  assign group_bits = mask_first ? mask >> PADDING : mask;
  assign group_count = mask_first ? 6'(LANES - PADDING) : 6'(LANES);
  assign gathered = (mask_first ? GATHER_BITS'(0) : GATHER_BITS'(gather)) | (GATHER_BITS'(group_bits) << gather_fill);
  assign gathered_fill = 7'(gather_fill) + 7'(group_count);
  assign fill_next = gather_completes ? 6'(gathered_fill - 7'(WORD_BITS)) : 6'(gathered_fill);
  assign read_needed = mask_valid & gather_completes & !data_done;
  assign mask_ready = !(read_needed && !read_allowed);

  always_ff @(posedge clk) begin
    if (mask_valid && mask_ready) begin
      if (gather_completes) begin
        gather <= WORD_BITS'(gathered >> WORD_BITS);
      end else begin
        gather <= gathered[WORD_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_fill <= 6'd0;
      gather_completes <= 1'b0;
    end else if (mask_valid && mask_ready) begin
      if (mask_last) begin
        gather_fill <= 6'd0;
        gather_completes <= 1'b0;
      end else begin
        gather_fill <= fill_next;
        gather_completes <= fill_next >= 6'(WORD_BITS - LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_done <= 1'b0;
      word_index <= 8'd0;
    end else if (mask_valid && mask_ready && mask_last) begin
      data_done <= 1'b0;
      word_index <= 8'd0;
    end else if (corr_read_enable) begin
      data_done <= word_index == 8'(LAST_DATA_WORD);
      word_index <= word_index + 8'd1;
    end
  end

  // Slot read, one cycle ahead of the corrected word
  logic [WORD_BITS-1:0] mask_word;
  logic                 keep_data;
  logic                 read_arrives;
  logic                 release_next;

  assign corr_read_enable = read_needed & read_allowed;
  assign corr_read_slot = mask_slot;
  assign corr_read_address = word_index;

  always_ff @(posedge clk) begin
    if (corr_read_enable) begin
      mask_word <= gathered[WORD_BITS-1:0];
      keep_data <= !mask_framing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_arrives <= 1'b0;
      release_next <= 1'b0;
    end else begin
      read_arrives <= corr_read_enable;
      release_next <= corr_read_enable && word_index == 8'(LAST_DATA_WORD);
    end
  end

  assign slot_release = release_next;

  // Corrected word window, all zero for a framing-error codeword
  logic [WORD_BITS-1:0] word_older;
  logic [WORD_BITS-1:0] word_newer;

  always_ff @(posedge clk) begin
    if (read_arrives) begin
      word_older <= word_newer;
      word_newer <= keep_data ? corr_read_data ^ mask_word : '0;
    end
  end

  // Beat cutting from the window at an even offset. Beat b starts at window bit 32b - 34(w - 1) after word w
  // has landed, and it is complete once that offset is 36 or less. Beat 255 steps over the two parity bits of
  // word 240, so the next codeword's word 0 follows it in the window with no gap. The offset flags are kept in
  // flops because they decide the stall.
  logic [WINDOW_BITS-1:0] window;
  logic [6:0]             beat_offset;
  logic [6:0]             offset_next;
  logic [7:0]             beat_index;
  logic [7:0]             index_next;
  logic                   beat_ready;
  logic                   older_free;
  logic                   older_free_after_beat;
  logic                   last_beat;
  logic                   status_pending;
  logic                   emit;
  logic [31:0]            beat_data;
  logic                   skid_valid;

  assign window = {word_newer, word_older};
  assign emit = beat_ready & !skid_valid & (!last_beat | status_pending);
  assign read_allowed = older_free | (emit & older_free_after_beat);

  always_comb begin
    beat_data = '0;
    for (int step = 0; step <= READY_OFFSET / 2; step++) begin
      if (beat_offset[6:1] == 6'(step)) begin
        beat_data = window[2*step +: BEAT_BITS];
      end
    end
  end

  assign offset_next = beat_offset
                     + (emit ? (last_beat ? 7'(WORD_BITS) : 7'(BEAT_BITS)) : 7'd0)
                     - (read_arrives ? 7'(WORD_BITS) : 7'd0);
  assign index_next = beat_index + 8'(emit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_offset <= 7'(WINDOW_BITS);
      beat_index <= 8'd0;
      beat_ready <= 1'b0;
      older_free <= 1'b1;
      older_free_after_beat <= 1'b1;
      last_beat <= 1'b0;
    end else begin
      beat_offset <= offset_next;
      beat_index <= index_next;
      beat_ready <= offset_next <= 7'(READY_OFFSET);
      older_free <= offset_next >= 7'(WORD_BITS);
      older_free_after_beat <= index_next == 8'(LAST_BEAT) || offset_next >= 7'(WORD_BITS - BEAT_BITS);
      last_beat <= index_next == 8'(LAST_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (mask_valid && mask_ready && mask_last) begin
      status_pending <= 1'b1;
    end else if (emit && last_beat) begin
      status_pending <= 1'b0;
    end
  end

  // Output register and skid entry
  logic [31:0] push_data;
  logic [15:0] push_user;
  logic        out_valid;
  logic [31:0] out_data;
  logic [15:0] out_user;
  logic        out_last;
  logic [31:0] skid_data;
  logic [15:0] skid_user;
  logic        skid_last;

  assign push_data = beat_data;
  assign push_user = last_beat ? search_status : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || m_axis_tready) begin
      out_valid <= skid_valid | emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || m_axis_tready) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_user <= skid_user;
        out_last <= skid_last;
      end else begin
        out_data <= push_data;
        out_user <= push_user;
        out_last <= last_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (m_axis_tready) begin
      skid_valid <= 1'b0;
    end else if (emit && out_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid entry takes every beat so that m_axis_tready only reaches the valid flags and the output register
  always_ff @(posedge clk) begin
    if (emit) begin
      skid_data <= push_data;
      skid_user <= push_user;
      skid_last <= last_beat;
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_data;
  assign m_axis_tuser = out_user;
  assign m_axis_tlast = out_last;

  // Words are at least three groups apart, so no word lands while the next read is due
  assert property (@(posedge clk) disable iff (!rst_n) !(read_arrives && read_needed));

  // Codeword event, one cycle after the last handshake. It has no core reset, so a beat 255 taken at the edge
  // that first samples rst_n low still raises it; out_valid, which has one, clears it an edge later.
  always_ff @(posedge clk) begin
    codeword_done <= out_valid & out_last & m_axis_tready;
  end

  always_ff @(posedge clk) begin
    if (out_valid && out_last && m_axis_tready) begin
      codeword_status <= out_user;
    end
  end

endmodule

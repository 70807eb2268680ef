// Landing of the input stream into a slot, with the erasure positions going to the erasure list.
// Beats pass an input register and a four-beat FIFO, so s_axis_tready can come from a flop set a cycle
// ahead, and a packing stage then turns them into 34-bit slot words and counts the flags.
// Beats whose flags may be among the first 16 wait in a small queue, from which we take two positions and
// write one list word a cycle.
// Each closing beat also passes through the queue, so land_done comes after the codeword's last data and
// list writes.
// test_mode, sampled with each beat like erasure_enable, decides at the codeword's first beat whether its
// slot words and list entries are written: a codeword whose first beat is taken in test mode leaves its slot
// as it was, however late landing writes and whatever test_mode does by then.
module bchd_ingest
  import bchd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 erasure_enable,
  input  logic                 test_mode,

  input  logic [31:0]          s_axis_tdata,
  input  logic [31:0]          s_axis_tuser,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  output logic                 s_axis_tready,

  input  logic                 land_slot_available,
  input  logic [2:0]           land_slot,
  output logic                 land_start,
  output logic                 land_done,
  output logic [META_BITS-1:0] land_meta,

  output logic                 write_enable,
  output logic [7:0]           write_address,
  output logic [WORD_BITS-1:0] write_data,

  output logic                 list_write,
  output logic [5:0]           list_address,
  output logic [27:0]          list_data,
  input  logic                 list_hold
);

  localparam int LAST_BEAT = N_BEATS_IN - 1;
  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] flags;
    logic [5:0]  flag_count;
    logic        first;
    logic        close;
    logic        framing;
    logic        enable;
    logic        store;
  } beat_t;

  typedef struct packed {
    logic [31:0]          flags;
    logic [8:0]           index;
    logic [3:0]           ordinal;
    logic [4:0]           remaining;
    logic [2:0]           slot;
    logic                 store;
    logic                 close;
    logic [META_BITS-1:0] meta;
  } flagged_t;

  function automatic logic [4:0] count_ones(logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  function automatic logic [4:0] bit_number(logic [31:0] one_hot);
    logic [4:0] number;
    number = '0;
    for (int i = 0; i < 32; i++) begin
      if (one_hot[i]) begin
        number = number | 5'(i);
      end
    end
    return number;
  endfunction

  // Input register
  logic        input_valid;
  logic [31:0] input_data;
  logic [31:0] input_flags;
  logic        input_last;
  logic        input_enable;
  logic        input_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_data   <= s_axis_tdata;
    input_flags  <= s_axis_tuser;
    input_last   <= s_axis_tlast;
    input_enable <= erasure_enable;
    input_store  <= !test_mode;
  end

  // Framing of the registered beat
  logic [8:0] beat_index;
  logic       dropping;
  logic       final_beat;
  logic       beat_first;
  logic       beat_close;
  logic [8:0] next_index;
  logic       next_dropping;

  assign final_beat = beat_index == 9'(LAST_BEAT);
  assign beat_first = !dropping && beat_index == '0;
  assign beat_close = input_last || final_beat;

  always_comb begin
    next_index    = beat_index;
    next_dropping = dropping;
    if (input_valid) begin
      if (dropping) begin
        next_dropping = !input_last;
      end else if (beat_close) begin
        next_index    = '0;
        next_dropping = final_beat && !input_last;
      end else begin
        next_index = beat_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      dropping   <= 1'b0;
    end else begin
      beat_index <= next_index;
      dropping   <= next_dropping;
    end
  end

  // Beat FIFO entry
  beat_t      fifo_entry;
  logic [4:0] low_count;
  logic [4:0] high_count;

  assign low_count  = count_ones(input_flags[15:0]);
  assign high_count = final_beat ? 5'd0 : count_ones(input_flags[31:16]);

  // Flags in the final beat's upper half stay in the entry but are not counted. They lie above every
  // counted flag of that beat, so the extractor, which stops at the count, never reaches them.
  always_comb begin
    fifo_entry.data       = {final_beat ? 16'd0 : input_data[31:16], input_data[15:0]};
    fifo_entry.flags      = input_flags;
    fifo_entry.flag_count = {1'b0, low_count} + {1'b0, high_count};
    fifo_entry.first      = beat_first;
    fifo_entry.close      = beat_close;
    fifo_entry.framing    = input_last != final_beat;
    fifo_entry.enable     = input_enable;
    fifo_entry.store      = input_store;
  end

  // Beat FIFO
  beat_t      beat_fifo [FIFO_DEPTH];
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic [2:0] fifo_level;
  logic       fifo_push;
  logic       fifo_pop;
  beat_t      head;

  assign fifo_push = input_valid && !dropping;
  assign head      = beat_fifo[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      beat_fifo[fifo_write_pointer] <= fifo_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_level         <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 2'(fifo_push);
      fifo_read_pointer  <= fifo_read_pointer + 2'(fifo_pop);
      fifo_level         <= fifo_level + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // Ready, set a cycle ahead from flops only. It assumes a beat arrives in this cycle and in the next, so
  // the FIFO always has room. A beat that can open a codeword is offered only while a slot is free and no
  // earlier claim is still on its way to the slot buffer. An early TLAST is not foreseen, so the beat after
  // it may be taken without a slot and then waits in the FIFO until one is free.
  logic [2:0] level_next;
  logic       room;
  logic       maybe_first;
  logic       fifo_has_first;
  logic       claim_in_flight;

  always_comb begin
    fifo_has_first = 1'b0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (3'(i) < fifo_level && beat_fifo[fifo_read_pointer + 2'(i)].first) begin
        fifo_has_first = 1'b1;
      end
    end
  end

  assign level_next      = fifo_level + 3'(fifo_push) - 3'(fifo_pop);
  assign room            = {1'b0, level_next} + 4'(s_axis_tready) <= 4'(FIFO_DEPTH - 1);
  assign maybe_first     = next_dropping ? s_axis_tready
                         : (next_index == '0 || (s_axis_tready && next_index == 9'(LAST_BEAT)));
  assign claim_in_flight = (input_valid && beat_first) || fifo_has_first || land_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= room && (!maybe_first || (land_slot_available && !claim_in_flight));
    end
  end

  // Packing and counting stage
  logic [4:0]          pair_count;
  logic [31:0]         pending;
  logic [7:0]          word_address;
  logic [8:0]          beat_number;
  logic [4:0]          flag_total;
  logic                codeword_enable;
  logic                codeword_store;
  logic [2:0]          codeword_slot;
  logic                queue_full;

  logic [4:0]          pairs_now;
  logic [65:0]         shifted;
  logic [65:0]         combined;
  logic                emit;
  logic [7:0]          address_now;
  logic [8:0]          number_now;
  logic [4:0]          total_now;
  logic                enable_now;
  logic                store_now;
  logic [2:0]          slot_now;
  logic [5:0]          added;
  logic [6:0]          sum;
  logic [4:0]          total_next;
  logic [4:0]          positions_left;
  logic                record;
  logic                overflow;
  flagged_t            queue_entry;
  logic                queue_push;

  // A beat that opens a codeword waits until the previous claim shows in land_slot_available
  assign fifo_pop = fifo_level != '0 && !queue_full
                    && (!head.first || (land_slot_available && !land_start));

  always_comb begin
    pairs_now   = head.first ? 5'd0 : pair_count;
    shifted     = {34'd0, head.data} << {pairs_now, 1'b0};
    combined    = pairs_now == '0 ? shifted : shifted | {34'd0, pending};
    emit        = pairs_now != '0;
    address_now = head.first ? 8'd0 : word_address;
    number_now  = head.first ? 9'd0 : beat_number + 9'd1;
    total_now   = head.first ? 5'd0 : flag_total;
    enable_now  = head.first ? head.enable : codeword_enable;
    store_now   = head.first ? head.store : codeword_store;
    slot_now    = head.first ? land_slot + 3'd1 : codeword_slot;
  end

  always_comb begin
    added          = enable_now ? head.flag_count : 6'd0;
    sum            = {2'b0, total_now} + {1'b0, added};
    total_next     = sum > 7'(MAX_ERASURES) ? 5'(MAX_ERASURES + 1) : sum[4:0];
    overflow       = sum > 7'(MAX_ERASURES);
    positions_left = 5'(MAX_ERASURES) - total_now;
    record         = added != '0 && !total_now[4];
  end

  always_comb begin
    queue_entry.flags     = head.flags;
    queue_entry.index     = number_now;
    queue_entry.ordinal   = total_now[3:0];
    queue_entry.remaining = !record ? 5'd0
                          : added > {1'b0, positions_left} ? positions_left : added[4:0];
    queue_entry.slot      = slot_now;
    queue_entry.store     = store_now;
    queue_entry.close     = head.close;
    queue_entry.meta      = {head.framing, overflow, overflow ? 5'd0 : total_next};
  end

  assign queue_push = fifo_pop && (record || head.close);

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      pair_count      <= emit ? pairs_now - 5'd1 : 5'd16;
      pending         <= emit ? combined[65:34] : head.data;
      word_address    <= address_now + 8'(emit);
      beat_number     <= number_now;
      flag_total      <= total_next;
      codeword_enable <= enable_now;
      codeword_store  <= store_now;
      codeword_slot   <= slot_now;
      write_address   <= address_now;
      write_data      <= combined[WORD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      land_start   <= 1'b0;
    end else begin
      write_enable <= fifo_pop && emit && store_now;
      land_start   <= fifo_pop && head.first;
    end
  end

  // Flagged-beat queue
  flagged_t   flagged_queue [FIFO_DEPTH];
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] queue_level;
  logic       queue_pop;

  assign queue_full = queue_level == 3'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      flagged_queue[queue_write_pointer] <= queue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_level         <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 2'(queue_push);
      queue_read_pointer  <= queue_read_pointer + 2'(queue_pop);
      queue_level         <= queue_level + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Position extractor
  flagged_t    work;
  logic        work_valid;
  logic [31:0] one_below;
  logic [31:0] two_below;
  logic [13:0] first_position;
  logic [13:0] second_position;
  logic [13:0] half_entry;
  logic        hold;
  logic        pair;
  logic        extracting;
  logic        retire;
  logic        load_work;
  logic        done_pending;
  logic [META_BITS-1:0] done_meta;

  // Flags below each bit, at least one and at least two, as a parallel prefix
  always_comb begin
    one_below = {work.flags[30:0], 1'b0};
    two_below = '0;
    for (int step = 1; step < 32; step = step * 2) begin
      for (int i = 31; i >= step; i--) begin
        two_below[i] = two_below[i] | two_below[i-step] | (one_below[i] & one_below[i-step]);
        one_below[i] = one_below[i] | one_below[i-step];
      end
    end
  end

  assign first_position  = {work.index, bit_number(work.flags & ~one_below)};
  assign second_position = {work.index, bit_number(work.flags & one_below & ~two_below)};

  // An odd ordinal completes the word whose even entry came earlier. An even ordinal with one flag left
  // writes its word with an empty odd entry, and the word is written again once the odd entry is known.
  assign hold       = list_write && list_hold;
  assign pair       = !work.ordinal[0] && work.remaining >= 5'd2;
  assign extracting = work_valid && work.remaining != '0;
  assign retire     = work_valid && work.remaining <= (pair ? 5'd2 : 5'd1);
  assign load_work  = !work_valid || (!hold && retire);
  assign queue_pop  = load_work && queue_level != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end else if (load_work) begin
      work_valid <= queue_level != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      work <= flagged_queue[queue_read_pointer];
    end else if (!hold && extracting) begin
      work.flags     <= work.flags & (pair ? two_below : one_below);
      work.ordinal   <= work.ordinal + (pair ? 4'd2 : 4'd1);
      work.remaining <= work.remaining - (pair ? 5'd2 : 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && extracting) begin
      list_address <= {work.slot, work.ordinal[3:1]};
      if (work.ordinal[0]) begin
        list_data <= {first_position, half_entry};
      end else begin
        list_data  <= {pair ? second_position : 14'd0, first_position};
        half_entry <= first_position;
      end
    end
  end

  // A closing entry raises land_done one unheld cycle after it retires, which is when its last list
  // write has been taken by the memory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write   <= 1'b0;
      done_pending <= 1'b0;
      land_done    <= 1'b0;
    end else if (hold) begin
      land_done <= 1'b0;
    end else begin
      list_write   <= extracting && work.store;
      done_pending <= retire && work.close;
      land_done    <= done_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      land_meta <= done_meta;
      if (retire && work.close) begin
        done_meta <= work.meta;
      end
    end
  end

endmodule

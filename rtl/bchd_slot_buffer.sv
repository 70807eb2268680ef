// Eight codeword slots, each a 256x34 SRAM, handed from stage to stage in ring order.
// Landing claims the next free slot with land_start and writes into it, land_done makes it visible to the
// syndrome stage, which takes it with synd_take, and the correction stage frees it with slot_release.
// Every stage reads or writes only the slot it owns, so each macro sees at most one requester a cycle and
// the per-slot port mux is a plain select. Read data returns through a mux whose select is registered.
module bchd_slot_buffer
  import bchd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  output logic                 land_slot_available,
  output logic [2:0]           land_slot,
  input  logic                 land_start,
  input  logic                 land_done,
  input  logic [META_BITS-1:0] land_meta,
  input  logic                 write_enable,
  input  logic [7:0]           write_address,
  input  logic [WORD_BITS-1:0] write_data,

  output logic                 landed_available,
  output logic [2:0]           synd_slot,
  output logic [META_BITS-1:0] synd_meta,
  input  logic                 synd_take,
  input  logic                 synd_read_enable,
  input  logic [2:0]           synd_read_slot,
  input  logic [7:0]           synd_read_address,
  output logic [WORD_BITS-1:0] synd_read_data,

  input  logic                 corr_read_enable,
  input  logic [2:0]           corr_read_slot,
  input  logic [7:0]           corr_read_address,
  output logic [WORD_BITS-1:0] corr_read_data,
  input  logic                 slot_release,
  output logic [3:0]           slots_used
);

  // Ring pointers and counters
  logic [2:0]           land_pointer;
  logic [2:0]           done_pointer;
  logic [2:0]           synd_pointer;
  logic [3:0]           used_count;
  logic [3:0]           landed_count;
  logic [META_BITS-1:0] meta [N_SLOTS];

  // The landing pointer starts one behind slot 0, so the first claim after reset takes slot 0.
  // It moves at land_start and then names the slot that landing writes until its next claim.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_pointer <= 3'(N_SLOTS - 1);
      done_pointer <= '0;
      synd_pointer <= '0;
    end else begin
      if (land_start) begin
        land_pointer <= land_pointer + 3'd1;
      end
      if (land_done) begin
        done_pointer <= done_pointer + 3'd1;
      end
      if (synd_take) begin
        synd_pointer <= synd_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count   <= '0;
      landed_count <= '0;
    end else begin
      used_count   <= used_count + 4'(land_start) - 4'(slot_release);
      landed_count <= landed_count + 4'(land_done) - 4'(synd_take);
    end
  end

  always_ff @(posedge clk) begin
    if (land_done) begin
      meta[done_pointer] <= land_meta;
    end
  end

  assign land_slot_available = ~used_count[3];
  assign land_slot           = land_pointer;
  assign slots_used          = used_count;
  assign landed_available    = |landed_count;
  assign synd_slot           = synd_pointer;
  assign synd_meta           = meta[synd_pointer];

  // Slot macros and their port muxes
  logic [WORD_BITS-1:0] read_data [N_SLOTS];

  for (genvar slot = 0; slot < N_SLOTS; slot++) begin : g_slot
    logic       write_here;
    logic       synd_here;
    logic       corr_here;
    logic [7:0] address;

    assign write_here = write_enable && land_pointer == 3'(slot);
    assign synd_here  = synd_read_enable && synd_read_slot == 3'(slot);
    assign corr_here  = corr_read_enable && corr_read_slot == 3'(slot);

    always_comb begin
      if (write_here) begin
        address = write_address;
      end else if (synd_here) begin
        address = synd_read_address;
      end else begin
        address = corr_read_address;
      end
    end

    bchd_sram_256x34 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .enable    (write_here | synd_here | corr_here),
      .write     (write_here),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[slot])
    );
  end

  // Read data back to each reader
  logic [2:0] synd_select;
  logic [2:0] corr_select;

  always_ff @(posedge clk) begin
    synd_select <= synd_read_slot;
    corr_select <= corr_read_slot;
  end

  assign synd_read_data = read_data[synd_select];
  assign corr_read_data = read_data[corr_select];

  // One requester per slot and cycle
  a_write_synd_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && synd_read_enable && land_pointer == synd_read_slot));
  a_write_corr_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && corr_read_enable && land_pointer == corr_read_slot));
  a_synd_corr_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(synd_read_enable && corr_read_enable && synd_read_slot == corr_read_slot));

  // Ring bookkeeping
  a_claim_free: assert property (@(posedge clk) disable iff (!rst_n)
    !land_start || land_slot_available);
  a_take_landed: assert property (@(posedge clk) disable iff (!rst_n)
    !synd_take || landed_available);
  a_release_used: assert property (@(posedge clk) disable iff (!rst_n)
    !slot_release || used_count > landed_count);

endmodule

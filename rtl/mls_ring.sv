// =============================================================================
// mls_ring.sv
// Sample ring buffer and replay control for one band
// =============================================================================

module mls_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         wr_valid,
  input  logic [47:0]  wr_data,
  input  logic [15:0]  wr_tag,
  output logic         wr_ready,
  input  logic         replay,
  output logic         replay_active,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [47:0]  rd_data,
  output logic [15:0]  rd_tag,
  output logic         rd_restart,
  input  logic         mbist_active,
  input  logic [3:0]   mbist_ce,
  input  logic [3:0]   mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic [63:0]  mbist_wdata,
  output logic [255:0] mbist_rdata
);

  localparam int ENTRIES = 4;

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  // Sample counts are 11 bits: bit 0 is the half of a word, bits 9:1 the word,
  // bit 1 the bank, bits 9:2 the macro address and bit 10 the wrap bit.
  // pending is write_count less read_count, kept as its own register because
  // it reaches 1027 while a completed word waits for its old contents to be
  // fetched.

  logic [10:0] write_count;
  logic [10:0] read_count;
  logic [10:0] oldest;
  logic [10:0] fill;
  logic [10:0] pending;
  logic [10:0] unfetched;
  logic [10:0] frontier;
  logic [9:0]  write_word;
  logic        restart_pending;

  logic [10:0] write_count_next;
  logic [10:0] oldest_next;
  logic [10:0] fill_next;
  logic [10:0] pending_next;
  logic [10:0] unfetched_next;
  logic [10:0] frontier_next;
  logic        restart_pending_next;

  // ---------------------------------------------------------------------------
  // Write packer and write buffer
  // ---------------------------------------------------------------------------

  logic        accept;
  logic        odd;
  logic        pack_load;
  logic        buffer_load;
  logic        pack_clk;
  logic        buffer_clk;
  logic [47:0] pack_data;
  logic [15:0] pack_tag;
  logic        buffer_valid;
  logic        buffer_valid_next;
  logic [15:0] buffer_tag;
  logic [47:0] buffer_low;
  logic [47:0] buffer_high;
  logic        buffer_blocked;
  logic        write_go;
  logic        write_bank;

  assign accept      = wr_valid & wr_ready;
  assign odd         = write_count[0];
  assign pack_load   = accept & ~odd;
  assign buffer_load = accept & odd;

  mls_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_load),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= wr_data;
    pack_tag  <= wr_tag;
  end

  mls_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_tag  <= pack_tag;
    buffer_low  <= pack_data;
    buffer_high <= wr_data;
  end

  // The buffered word overwrites the samples 1026 and 1025 places before the
  // end of its own word. It waits while those are unfetched, which is the case
  // when pending reaches 1025 plus the sample held in the packer. This also
  // gives the first read of a replay priority over the write to its word.

  assign buffer_blocked = pending[10] & (pending[9:0] > {9'd0, odd});
  assign write_go       = buffer_valid & ~buffer_blocked;
  assign write_bank     = write_word[0];

  assign buffer_valid_next = buffer_load | (buffer_valid & ~write_go);

  // ---------------------------------------------------------------------------
  // Fetch arbitration
  // ---------------------------------------------------------------------------

  logic [2:0] fifo_level;
  logic [2:0] fifo_count;
  logic       pop;
  logic       pop_entry;
  logic       packer_hit;
  logic       buffer_hit;
  logic       read_bank;
  logic [1:0] fetch_size;
  logic       room;
  logic       bank_conflict;
  logic       memory_fetch;
  logic       packer_fetch;
  logic       fetch;
  logic [1:0] fetch_amount;

  // Sources of the next sample: the packer when it is the only pending one,
  // nothing while its word sits in the write buffer (written next cycle),
  // otherwise the macros. A write takes the bank first.

  assign packer_hit = odd & (pending == 11'd1);
  assign buffer_hit = buffer_valid & (odd ? (pending == 11'd2) | (pending == 11'd3)
                                          : (pending == 11'd1) | (pending == 11'd2));
  assign read_bank  = read_count[1];
  assign fetch_size = packer_hit ? 2'd1 : (read_count[0] ? 2'd1 : 2'd2);

  assign room          = fifo_level != 3'(ENTRIES);
  assign bank_conflict = write_go & (write_bank == read_bank);
  assign memory_fetch  = (pending != 11'd0) & ~packer_hit & ~buffer_hit & room & ~bank_conflict;
  assign packer_fetch  = packer_hit & room;
  assign fetch         = memory_fetch | packer_fetch;
  assign fetch_amount  = fetch ? fetch_size : 2'd0;

  // ---------------------------------------------------------------------------
  // Pointer update
  // ---------------------------------------------------------------------------

  // A replay restarts the read side at the oldest valid sample, counting a
  // sample accepted in the same cycle. A fetch issued in that cycle still
  // belongs to the old sequence and is delivered ahead of the restart beat.
  //
  // With the output stalled, up to three samples older than the oldest valid
  // one can still wait in the macros, never fetched. A replay then restarts
  // at the oldest unfetched sample instead, so that none is skipped.
  // unfetched counts the samples never fetched and frontier is the oldest of
  // them. A fetch takes new samples only once the read side has passed the
  // samples that an earlier replay fetches again (pending less unfetched).

  logic [1:0] fresh_amount;
  logic       behind;

  assign write_count_next = write_count + {10'd0, accept};
  assign fill_next        = fill + {10'd0, accept & ~fill[10]};
  assign oldest_next      = oldest + {10'd0, accept & fill[10]};

  always_comb begin
    if (pending == unfetched) begin
      fresh_amount = fetch_amount;
    end else if (pending == unfetched + 11'd1) begin
      fresh_amount = {1'b0, fetch_amount[1]};
    end else begin
      fresh_amount = 2'd0;
    end
  end

  assign unfetched_next = unfetched + {10'd0, accept} - {9'd0, fresh_amount};
  assign frontier_next  = frontier + {9'd0, fresh_amount};

  // unfetched_next above 1,024, the most that fill holds. unfetched never
  // exceeds 1,027, so bits 9:2 are zero while bit 10 is set.
  assign behind = unfetched[10] & ({1'b0, unfetched[1:0]} + {2'd0, accept} > {1'b0, fresh_amount});

  always_comb begin
    if (!replay) begin
      pending_next = pending + {10'd0, accept} - {9'd0, fetch_amount};
    end else if (behind) begin
      pending_next = unfetched_next;
    end else begin
      pending_next = fill_next;
    end
  end

  assign restart_pending_next = replay | (restart_pending & ~fetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count     <= 11'd0;
      read_count      <= 11'd0;
      oldest          <= 11'd0;
      fill            <= 11'd0;
      pending         <= 11'd0;
      unfetched       <= 11'd0;
      frontier        <= 11'd0;
      write_word      <= 10'd0;
      buffer_valid    <= 1'b0;
      wr_ready        <= 1'b0;
      restart_pending <= 1'b0;
      replay_active   <= 1'b0;
    end else begin
      write_count     <= write_count_next;
      oldest          <= oldest_next;
      fill            <= fill_next;
      pending         <= pending_next;
      unfetched       <= unfetched_next;
      frontier        <= frontier_next;
      write_word      <= write_word + {9'd0, write_go};
      buffer_valid    <= buffer_valid_next;
      wr_ready        <= ~(write_count_next[0] & buffer_valid_next);
      restart_pending <= restart_pending_next;
      replay_active   <= restart_pending_next | (replay_active & (pending_next != 11'd0));
      if (replay) begin
        read_count <= behind ? frontier_next : oldest_next;
      end else begin
        read_count <= read_count + {9'd0, fetch_amount};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports and MBIST mux
  // ---------------------------------------------------------------------------

  // Macro m = 2 * chain + bank. The MBIST path bypasses every ring register,
  // so it works while rst_n is held low.

  logic [63:0] macro_rdata [4];
  logic        macro_ce    [4];
  logic        macro_we    [4];
  logic [7:0]  macro_addr  [4];
  logic [63:0] macro_wdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam int CHAIN = m / 2;
    localparam int BANK  = m % 2;

    logic       write_here;
    logic       read_here;
    logic [7:0] ring_addr;

    assign write_here = write_go & (write_bank == 1'(BANK));
    assign read_here  = memory_fetch & (read_bank == 1'(BANK));
    assign ring_addr  = write_here ? write_word[8:1] : read_count[9:2];

    assign macro_ce[m]    = mbist_active ? mbist_ce[m]  : write_here | read_here;
    assign macro_we[m]    = mbist_active ? mbist_we[m]  : write_here;
    assign macro_addr[m]  = mbist_active ? mbist_addr   : ring_addr;
    assign macro_wdata[m] = mbist_active ? mbist_wdata
                                         : {buffer_tag, buffer_high[24*CHAIN +: 24], buffer_low[24*CHAIN +: 24]};

    assign mbist_rdata[64*m +: 64] = macro_rdata[m];
  end

  // Flat instance names, so a netlist path names the macro without a
  // generate index

  mls_sram u_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[0]),
    .we        (macro_we[0]),
    .addr      (macro_addr[0]),
    .wdata     (macro_wdata[0]),
    .rdata     (macro_rdata[0])
  );

  mls_sram u_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[1]),
    .we        (macro_we[1]),
    .addr      (macro_addr[1]),
    .wdata     (macro_wdata[1]),
    .rdata     (macro_rdata[1])
  );

  mls_sram u_sram2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[2]),
    .we        (macro_we[2]),
    .addr      (macro_addr[2]),
    .wdata     (macro_wdata[2]),
    .rdata     (macro_rdata[2])
  );

  mls_sram u_sram3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[3]),
    .we        (macro_we[3]),
    .addr      (macro_addr[3]),
    .wdata     (macro_wdata[3]),
    .rdata     (macro_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // Macro data is valid only in the cycle after the read, so every fetch,
  // the packer included, is pushed exactly one cycle after it is issued.
  // That keeps the order when a packer fetch follows a macro read. A fetch
  // fills one FIFO entry with a word, of which the low sample is skipped when
  // the fetch starts at an odd sample and the high one is absent for a fetch
  // from the packer.

  // The bank and source selects drive over 100 mux inputs, so each is loaded
  // into one flop per 16-bit slice. The keep attribute stops synthesis from
  // merging the copies.

  localparam int SLICES = 7;

  logic                stage_valid;
  logic                stage_half;
  logic                stage_restart;
  logic [SLICES-1:0]    stage_bank;
  logic [4:0]           stage_memory;
  logic [SLICES*16-1:0] bank0_word;
  logic [SLICES*16-1:0] bank1_word;
  logic [SLICES*16-1:0] bank_word;
  logic [SLICES*16-1:0] entry_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fetch;
    end
    stage_half    <= read_count[0];
    stage_restart <= restart_pending;
  end

  // Bank mux, chain 0 word then chain 1 samples
  assign bank0_word = {macro_rdata[2][47:0], macro_rdata[0]};
  assign bank1_word = {macro_rdata[3][47:0], macro_rdata[1]};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk) begin
      stage_bank[slice] <= read_bank;
    end

    assign bank_word[16*slice +: 16] = stage_bank[slice] ? bank1_word[16*slice +: 16] : bank0_word[16*slice +: 16];
  end

  for (genvar copy = 0; copy < 5; copy++) begin : g_source
    (* keep *)
    always_ff @(posedge clk) begin
      stage_memory[copy] <= memory_fetch;
    end
  end

  logic [47:0] word_low;
  logic [47:0] word_high;
  logic [15:0] word_tag;

  assign word_low  = {bank_word[87:64], bank_word[23:0]};
  assign word_high = {bank_word[111:88], bank_word[47:24]};
  assign word_tag  = bank_word[63:48];

  for (genvar slice = 0; slice < 3; slice++) begin : g_low
    assign entry_in[16*slice +: 16] = stage_memory[slice] ? word_low[16*slice +: 16] : pack_data[16*slice +: 16];
  end

  assign entry_in[95:48]  = word_high;
  assign entry_in[111:96] = stage_memory[3] ? word_tag : pack_tag;

  // ---------------------------------------------------------------------------
  // Prefetch FIFO
  // ---------------------------------------------------------------------------

  // The read position is one-hot and kept as one copy per 16-bit slice of
  // the entry, for the same fanout reason.

  logic [1:0]         fifo_tail;
  logic [ENTRIES-1:0] head_copy [SLICES + 1];
  logic [111:0]       entry_word   [ENTRIES];
  logic               entry_start  [ENTRIES];
  logic               entry_stop   [ENTRIES];
  logic               entry_restart [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [111:0] word;
    logic         start;
    logic         stop;
    logic         restart;

    mls_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage_valid & (fifo_tail == 2'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word    <= entry_in;
      start   <= stage_memory[4] & stage_half;
      stop    <= stage_memory[4];
      restart <= stage_restart;
    end

    assign entry_word[i]    = word;
    assign entry_start[i]   = start;
    assign entry_stop[i]    = stop;
    assign entry_restart[i] = restart;
  end

  // Head entry
  logic [111:0] head_word;
  logic         head_start;
  logic         head_stop;
  logic         head_restart;
  logic         low_taken;
  logic         half;

  always_comb begin
    head_word    = '0;
    head_start   = 1'b0;
    head_stop    = 1'b0;
    head_restart = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        head_word[16*slice +: 16] |= entry_word[i][16*slice +: 16] & {16{head_copy[slice][i]}};
      end
      head_start   |= entry_start[i] & head_copy[SLICES][i];
      head_stop    |= entry_stop[i] & head_copy[SLICES][i];
      head_restart |= entry_restart[i] & head_copy[SLICES][i];
    end
  end

  assign half      = head_start | low_taken;
  assign pop       = rd_valid & rd_ready;
  assign pop_entry = pop & (half == head_stop);

  for (genvar slice = 0; slice <= SLICES; slice++) begin : g_head
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_copy[slice] <= ENTRIES'(1);
      end else if (pop_entry) begin
        head_copy[slice] <= {head_copy[slice][ENTRIES-2:0], head_copy[slice][ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_tail  <= 2'd0;
      fifo_count <= 3'd0;
      fifo_level <= 3'd0;
      low_taken  <= 1'b0;
    end else begin
      fifo_tail  <= fifo_tail + {1'b0, stage_valid};
      fifo_count <= fifo_count + {2'd0, stage_valid} - {2'd0, pop_entry};
      fifo_level <= fifo_level + {2'd0, fetch} - {2'd0, pop_entry};
      if (pop) begin
        low_taken <= ~pop_entry;
      end
    end
  end

  // Output beat
  assign rd_valid   = fifo_count != 3'd0;
  assign rd_data    = half ? head_word[95:48] : head_word[47:0];
  assign rd_tag     = head_word[111:96] + {15'd0, half};
  assign rd_restart = head_restart & ~low_taken;

endmodule

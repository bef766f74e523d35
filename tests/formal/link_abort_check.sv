// Telemetry abort word check

module link_abort_check (
    input logic        link_clk,
    input logic        link_rst_n,
    input logic        core_reset_n,
    input logic        link_block,
    input logic        link_clear,
    input logic [8:0]  published_pointer,
    input logic [31:0] buffer_read_data,
    input logic        tlm_ready
);

  localparam logic [31:0] ABORT_WORD = 32'hf000_0000;

  // The request synchronizer raises link_block two link edges after a core reset, or three
  // when the reset falls too close to an edge. Take the late case.
  localparam int BLOCK_DELAY = 3;

  logic [8:0]  read_pointer;
  logic        buffer_read;
  logic [7:0]  buffer_read_address;
  logic        tlm_valid;
  logic        tlm_last;
  logic [31:0] tlm_data;

  telemetry_link u_telemetry_link (
      .link_clk           (link_clk),
      .link_rst_n         (link_rst_n),
      .core_reset_n       (core_reset_n),
      .scan_en            (1'b0),
      .link_block         (link_block),
      .link_clear         (link_clear),
      .published_pointer  (published_pointer),
      .read_pointer       (read_pointer),
      .buffer_read        (buffer_read),
      .buffer_read_address(buffer_read_address),
      .buffer_read_data   (buffer_read_data),
      .tlm_valid          (tlm_valid),
      .tlm_ready          (tlm_ready),
      .tlm_last           (tlm_last),
      .tlm_data           (tlm_data)
  );

  logic        take;
  logic        started = 1'b0;
  logic        previous_block = 1'b1;
  logic        previous_clear = 1'b1;
  logic        previous_resets_high = 1'b0;
  logic [8:0]  previous_published = 9'd0;
  logic        previous_hold = 1'b0;
  logic [31:0] previous_data = 32'd0;
  logic        previous_last = 1'b0;
  logic [2:0]  link_low_cycles = 3'd0;
  logic [2:0]  core_low_cycles = 3'd0;
  logic        crossing_owed = 1'b1;
  logic        crossing_owed_now;
  logic [1:0]  block_wait = 2'd0;
  logic        abort_pending = 1'b0;
  logic        episode_end;
  logic        link_reset_in_episode = 1'b0;
  logic        core_reset_in_episode = 1'b0;
  logic        overlap_now;
  logic        host_open = 1'b0;
  logic        cut = 1'b0;
  logic        cut_now;
  logic        excused = 1'b0;
  logic        cut_link_reset = 1'b0;
  logic        cut_core_reset = 1'b0;
  logic        cut_reset_apart = 1'b0;

  assign take = tlm_valid & tlm_ready;

  // Record the previous cycle
  always_ff @(posedge link_clk) begin
    started              <= 1'b1;
    previous_block       <= link_block | ~link_rst_n;
    previous_clear       <= link_clear;
    previous_resets_high <= link_rst_n & core_reset_n;
    previous_published   <= published_pointer;
    previous_hold        <= tlm_valid & ~tlm_ready;
    previous_data        <= tlm_data;
    previous_last        <= tlm_last;
  end

  // Count the cycles of each reset
  always_ff @(posedge link_clk) begin
    if (link_rst_n) link_low_cycles <= 3'd0;
    else if (link_low_cycles != 3'd4) link_low_cycles <= link_low_cycles + 3'd1;

    if (core_reset_n) core_low_cycles <= 3'd0;
    else if (core_low_cycles != 3'd4) core_low_cycles <= core_low_cycles + 3'd1;
  end

  // Track each reset until the crossing block it causes has ended. cmd_ready rises at the
  // edge that ends the block, so a reset asserted after that edge follows the earlier one
  // and a reset asserted before it overlaps it.
  assign crossing_owed_now = crossing_owed | ~link_rst_n | ~core_reset_n;
  assign episode_end       = previous_block & ~link_block & link_rst_n & core_reset_n;

  always_ff @(posedge link_clk) begin
    crossing_owed <= crossing_owed_now & ~episode_end;

    if (!crossing_owed_now || link_block) block_wait <= 2'd0;
    else if (block_wait != 2'd3) block_wait <= block_wait + 2'd1;

    link_reset_in_episode <= (link_reset_in_episode | ~link_rst_n) & ~episode_end;
    core_reset_in_episode <= (core_reset_in_episode | ~core_reset_n) & ~episode_end;
  end

  assign overlap_now = (link_reset_in_episode | ~link_rst_n) & (core_reset_in_episode | ~core_reset_n);

  // Follow the host's packet from its first word to the word with tlm_last
  always_ff @(posedge link_clk) begin
    if (take) host_open <= ~tlm_last;
  end

  // Mark a packet cut when either reset comes while it is open. Only resets of both domains
  // that overlap may end it without abort words (Greylock-DBE interface, section Resets).
  assign cut_now = cut | (host_open & (~link_rst_n | ~core_reset_n));

  always_ff @(posedge link_clk) begin
    if (take && tlm_last) begin
      cut             <= 1'b0;
      excused         <= 1'b0;
      cut_link_reset  <= 1'b0;
      cut_core_reset  <= 1'b0;
      cut_reset_apart <= 1'b0;
    end else begin
      cut             <= cut_now;
      excused         <= excused | (cut_now & overlap_now);
      cut_link_reset  <= cut_link_reset | (cut_now & ~link_rst_n);
      cut_core_reset  <= cut_core_reset | (cut_now & ~core_reset_n);
      cut_reset_apart <= cut_reset_apart |
                         (cut_now & ((cut_link_reset & ~core_reset_n) | (cut_core_reset & ~link_rst_n)));
    end
  end

  // Follow an abort word without tlm_last until the next word is taken
  always_ff @(posedge link_clk) begin
    if (take) abort_pending <= (tlm_data == ABORT_WORD) & ~tlm_last;
  end

  // Start in both resets, as at power-up
  always_comb begin
    if (!started) assume (!link_rst_n && !core_reset_n);
  end

  // Hold each reset low for at least four link cycles (Greylock-DBE interface, section Ports).
  // core_reset_n leaves its synchronizer two link edges after core_rst_n, so it is held longer.
  always_comb begin
    if (link_low_cycles != 3'd0 && link_low_cycles < 3'd4) assume (!link_rst_n);
    if (core_low_cycles != 3'd0 && core_low_cycles < 3'd4) assume (!core_reset_n);
  end

  // Clear and block the crossing during a link reset (Greylock-DBE specification, section Resets)
  always_comb begin
    if (!link_rst_n) assume (link_clear);
    if (link_clear) assume (link_block);
  end

  // Block the crossing only after a reset, within BLOCK_DELAY cycles of it, and end the block
  // only after a clear with both resets released (Greylock-DBE specification, section Resets)
  always_comb begin
    if (link_block) assume (crossing_owed_now);
    if (crossing_owed_now && !link_block) assume (block_wait < 2'(BLOCK_DELAY));
    if (started && previous_block && !link_block) assume (previous_clear && previous_resets_high);
  end

  // The check knows an abort word by its value alone, so keep packet words apart from it
  always_comb begin
    assume (buffer_read_data != ABORT_WORD);
  end

  // Publish at most three words a link cycle, one a core cycle at 7.5 ns against 20 ns, and
  // never more than the 256 words of the readout buffer (Greylock-DBE specification, sections
  // Clocks, resets and modes, and Memories). The pointer is free while the crossing is
  // blocked, because a reset reloads its synchronizer.
  always_comb begin
    if (link_rst_n && !link_block) begin
      assume (9'(published_pointer - read_pointer) <= 9'd256);
      if (!previous_block) assume (9'(published_pointer - previous_published) <= 9'd3);
    end
  end

  // Check the words of a cut packet: abort words only, and the second abort word straight
  // after the first (Greylock-DBE interface, section Resets)
  always_comb begin
    if (cut && take && !excused) assert (tlm_data == ABORT_WORD);
    if (abort_pending && take && !excused) begin
      assert (tlm_data == ABORT_WORD);
      assert (tlm_last);
    end
  end

  // Reach the second abort word, and an abort word after resets of both domains one after
  // the other
  always_comb begin
    cover (abort_pending && take && !excused);
    cover (cut_reset_apart && take && !excused && tlm_last);
  end

  // Check that an offered word is held (Greylock-DBE interface, section Ports). A block in the
  // offering cycle drops tlm_valid in the next one, and either reset drops it at once.
  always_comb begin
    if (started && previous_hold && !previous_block && link_rst_n && core_reset_n) begin
      assert (tlm_valid);
      assert (tlm_data == previous_data);
      assert (tlm_last == previous_last);
    end
  end

endmodule

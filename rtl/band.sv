// Band sums

module band (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rank_valid,
    input  logic [7:0]  rank_address,
    input  logic [47:0] rank_sum,
    input  logic        rank_flag,
    input  logic        weight_write,
    input  logic [7:0]  weight_address,
    input  logic [15:0] weight_data,
    output logic        band_ready,
    input  logic [5:0]  band_word_index,
    output logic [31:0] band_word
);

  logic [4:1]   stage_valid;

  logic         input_clk;
  logic [47:0]  input_sum;
  logic [7:0]   input_address;
  logic         input_flag;

  logic         memory_select;
  logic [7:0]   memory_address;
  logic [15:0]  memory_read_data;

  logic         weight_clk;
  logic [15:0]  weight;
  logic [47:0]  multiplicand;
  logic [7:0]   multiply_address;
  logic         multiply_flag;

  logic         multiply_valid;
  logic         multiply_upper;
  logic         band_first;
  logic         band_last;
  logic         counted;
  logic [7:0]   multiplier;

  logic         partial_valid;
  logic         partial_clk;
  logic [55:0]  rows [8];
  logic [55:0]  tree_sum [6];
  logic [55:0]  tree_carry [6];
  logic [55:0]  partial_sum;
  logic [55:0]  partial_carry;
  logic         partial_upper;
  logic         partial_first;
  logic         partial_last;
  logic         partial_counted;
  logic [3:0]   partial_band;

  logic         part_valid;
  logic         part_clk;
  logic [55:0]  product;
  logic         part_upper;
  logic         part_first;
  logic         part_last;
  logic         part_counted;
  logic [3:0]   part_band;

  logic [63:0]  addend;
  logic [63:0]  running_base;
  logic         running_clk;
  logic [63:0]  running_sum;
  logic [4:0]   running_count;
  logic         store_valid;
  logic [3:0]   store_band;

  logic [16*52-1:0] band_sums;
  logic [16*5-1:0]  band_counts;

  logic         mask_h_clk;
  logic         mask_v_clk;
  logic [127:0] mask_h;
  logic [127:0] mask_v;
  logic [255:0] mask;
  logic [31:0]  word;

  // Track valid bits by cycle after the rank datum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_valid <= '0;
    else stage_valid <= {stage_valid[3:1], rank_valid};
  end

  // Register the rank datum
  clock_gate u_input_gate (
      .clk        (clk),
      .enable     (rank_valid),
      .test_enable(scan_en),
      .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_sum <= rank_sum;
    input_address <= rank_address;
    input_flag <= rank_flag;
  end

  // Read the weight. A table write takes the port over a read, because
  // writes come only while acquisition is stopped.
  assign memory_select = weight_write | stage_valid[1];
  assign memory_address = weight_write ? weight_address : input_address;

  sram_1p_256x16 u_weights (
      .clk       (clk),
      .scan_en   (scan_en),
      .select    (memory_select),
      .write     (weight_write),
      .address   (memory_address),
      .write_data(weight_data),
      .read_data (memory_read_data)
  );

  // Capture the weight straight from the macro
  clock_gate u_weight_gate (
      .clk        (clk),
      .enable     (stage_valid[2]),
      .test_enable(scan_en),
      .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= memory_read_data;
    multiplicand <= input_sum;
    multiply_address <= input_address;
    multiply_flag <= input_flag;
  end

  // Multiply by the low weight byte, then by the high byte in the next cycle.
  // Each byte product takes two stages, carry-save rows and then one carry
  // add, and the stage after adds it into the running sum, which completes
  // the 48 by 16 multiply. The rows are compressed by hand, because a plain
  // product maps to chains of ripple adders that miss the period.
  assign multiply_valid = stage_valid[3] | stage_valid[4];
  assign multiply_upper = stage_valid[4];
  assign band_first = ~multiply_upper & (multiply_address[4:1] == 4'd0);
  assign band_last = multiply_upper & (multiply_address[4:1] == 4'd15);
  assign counted = ~multiply_flag & (weight != 16'd0);
  assign multiplier = multiply_upper ? weight[15:8] : weight[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      partial_valid <= multiply_valid;
      part_valid <= partial_valid;
    end
  end

  clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (multiply_valid),
      .test_enable(scan_en),
      .gated_clk  (partial_clk)
  );

  // Compress the eight shifted rows to a sum and a carry
  function automatic logic [111:0] carry_save(input logic [55:0] a, input logic [55:0] b, input logic [55:0] c);
    logic [55:0] sum;
    logic [55:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[54:0] & b[54:0]) | (a[54:0] & c[54:0]) | (b[54:0] & c[54:0]), 1'b0};
    return {carry, sum};
  endfunction

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      rows[row] = multiplier[row] ? {8'd0, multiplicand} << row : 56'd0;
    end
    {tree_carry[0], tree_sum[0]} = carry_save(rows[0], rows[1], rows[2]);
    {tree_carry[1], tree_sum[1]} = carry_save(rows[3], rows[4], rows[5]);
    {tree_carry[2], tree_sum[2]} = carry_save(tree_sum[0], tree_carry[0], tree_sum[1]);
    {tree_carry[3], tree_sum[3]} = carry_save(tree_carry[1], rows[6], rows[7]);
    {tree_carry[4], tree_sum[4]} = carry_save(tree_sum[2], tree_carry[2], tree_sum[3]);
    {tree_carry[5], tree_sum[5]} = carry_save(tree_sum[4], tree_carry[4], tree_carry[3]);
  end

  always_ff @(posedge partial_clk) begin
    partial_sum <= tree_sum[5];
    partial_carry <= tree_carry[5];
    partial_upper <= multiply_upper;
    partial_first <= band_first;
    partial_last <= band_last;
    partial_counted <= counted;
    partial_band <= {multiply_address[0], multiply_address[7:5]};
  end

  clock_gate u_part_gate (
      .clk        (clk),
      .enable     (partial_valid),
      .test_enable(scan_en),
      .gated_clk  (part_clk)
  );

  always_ff @(posedge part_clk) begin
    product <= partial_sum + partial_carry;
    part_upper <= partial_upper;
    part_first <= partial_first;
    part_last <= partial_last;
    part_counted <= partial_counted;
    part_band <= partial_band;
  end

  // Add the product to the running sum of the band
  always_comb begin
    addend = part_upper ? {product, 8'd0} : {8'd0, product};
    if (!part_counted) addend = 64'd0;
  end

  assign running_base = part_first ? 64'd0 : running_sum;

  clock_gate u_running_gate (
      .clk        (clk),
      .enable     (part_valid),
      .test_enable(scan_en),
      .gated_clk  (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running_sum <= running_base + addend;
    if (part_first) running_count <= 5'(part_counted);
    else if (!part_upper) running_count <= running_count + 5'(part_counted);
    store_band <= part_band;
  end

  // Store a band after the high byte of its last bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      band_ready <= 1'b0;
    end else begin
      store_valid <= part_valid & part_last;
      band_ready <= store_valid & (store_band == 4'd15);
    end
  end

  // Hold the band results until the next dump
  for (genvar index = 0; index < 16; index++) begin : g_band
    logic        band_clk;
    logic [51:0] sum;
    logic [4:0]  count;

    clock_gate u_band_gate (
        .clk        (clk),
        .enable     (store_valid && store_band == 4'(index)),
        .test_enable(scan_en),
        .gated_clk  (band_clk)
    );

    always_ff @(posedge band_clk) begin
      sum <= running_sum[63:12];
      count <= running_count;
    end

    assign band_sums[52*index+:52] = sum;
    assign band_counts[5*index+:5] = count;
  end

  // Shift in the flags of each pass
  clock_gate u_mask_h_gate (
      .clk        (clk),
      .enable     (rank_valid & ~rank_address[0]),
      .test_enable(scan_en),
      .gated_clk  (mask_h_clk)
  );

  clock_gate u_mask_v_gate (
      .clk        (clk),
      .enable     (rank_valid & rank_address[0]),
      .test_enable(scan_en),
      .gated_clk  (mask_v_clk)
  );

  always_ff @(posedge mask_h_clk) begin
    mask_h <= {rank_flag, mask_h[127:1]};
  end

  always_ff @(posedge mask_v_clk) begin
    mask_v <= {rank_flag, mask_v[127:1]};
  end

  for (genvar bin = 0; bin < 128; bin++) begin : g_mask
    assign mask[2*bin] = mask_h[bin];
    assign mask[2*bin+1] = mask_v[bin];
  end

  // Select the payload word
  always_comb begin
    word = 32'd0;
    if (band_word_index < 6'd32) begin
      if (band_word_index[0]) word = {12'd0, band_sums[52*band_word_index[4:1]+32+:20]};
      else word = band_sums[52*band_word_index[4:1]+:32];
    end else if (band_word_index < 6'd36) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        word[8*byte_index+:8] = {3'd0, band_counts[5*{band_word_index[1:0], 2'(byte_index)}+:5]};
      end
    end else if (band_word_index < 6'd44) begin
      word = mask[32*(band_word_index - 6'd36)+:32];
    end
  end

  always_ff @(posedge clk) begin
    band_word <= word;
  end

endmodule

// Leaf decisions, frozen masks and CRC

module pdec_leaf_crc
  import pdec_pkg::*;
#(
  parameter int CONTROL_GROUP = 0
) (
  input  logic [3:0]  clk_group,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mask_req,
  input  logic        mask_write,
  input  logic [6:0]  mask_index,
  input  logic [63:0] mask_wdata,
  output logic        mask_done,
  output logic [63:0] mask_rdata,
  input  logic        fetch,
  input  logic [6:0]  fetch_addr,
  output logic        frozen_ready,
  input  logic        flip_load,
  input  logic [3:0]  flip_block,
  input  logic        flip_a_valid,
  input  logic [9:0]  flip_a,
  input  logic        flip_b_valid,
  input  logic [9:0]  flip_b,
  input  logic        leaf,
  input  logic [7:0]  leaf_a,
  input  logic [7:0]  leaf_b,
  output logic [1:0]  decided,
  output logic [1:0]  leaf_info,
  output logic [6:0]  leaf_magnitude0,
  output logic [6:0]  leaf_magnitude_sum,
  output logic [6:0]  leaf_magnitude_difference,
  input  logic        crc24,
  input  logic        attempt_clear,
  input  logic        flip_area,
  input  logic        checkpoint_load,
  input  logic        pack_load,
  input  logic        flush,
  input  logic [63:0] memory_data,
  output logic        crc_zero,
  output logic [10:0] info_count,
  output logic [34:0] checkpoint,
  output logic        pack_write,
  output logic [6:0]  pack_addr,
  output logic [63:0] pack_data
);

  logic clk;
  logic rst_q;

  assign clk = clk_group[CONTROL_GROUP];

  always_ff @(posedge clk)
    rst_q <= rst;

  // mask RAM port, the decoder ahead of register accesses
  logic        access_busy;
  logic        access_issue;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        fetch_pending;
  logic        fetch_data;
  logic        access_pending;
  logic        access_reading;
  logic        access_finish;

  assign access_issue = mask_req & ~access_busy & ~fetch;

  always_ff @(posedge clk)
    if (rst_q) begin
      access_busy <= 1'b0;
      ram_enable <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_data <= 1'b0;
      access_pending <= 1'b0;
      access_reading <= 1'b0;
      access_finish <= 1'b0;
      mask_done <= 1'b0;
      frozen_ready <= 1'b0;
    end else begin
      if (access_issue)
        access_busy <= 1'b1;
      else if (mask_done)
        access_busy <= 1'b0;
      ram_enable <= fetch | access_issue;
      fetch_pending <= fetch;
      fetch_data <= fetch_pending;
      access_pending <= access_issue;
      access_reading <= access_pending & ~ram_write;
      access_finish <= access_pending;
      mask_done <= access_finish;
      if (fetch)
        frozen_ready <= 1'b0;
      else if (fetch_data)
        frozen_ready <= 1'b1;
    end

  always_ff @(posedge clk)
    if (fetch | access_issue) begin
      ram_write <= ~fetch & mask_write;
      ram_addr <= fetch ? fetch_addr : mask_index;
    end

  // Hold the mask port shut for four clocks after a shift
  // A shift leaves scan data in the port registers, and the core reset takes
  // four clocks to clear them (two synchronizer stages, rst_q, the port
  // register). These flops stay off the scan chains and load ones while
  // scan_en is high, so a random word never reaches the RAM.
  logic [3:0] mask_hold;

  always_ff @(posedge clk)
    mask_hold <= scan_en ? 4'b1111 : {mask_hold[2:0], 1'b0};

  pdec_ram_128x64 u_mask_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_enable & ~mask_hold[3]),
    .we(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // frozen and flip flags of the block, bits 2k and 2k + 1 at the bottom for leaf operation k
  logic [63:0] frozen;
  logic [63:0] flips;
  logic [63:0] frozen_next;
  logic [63:0] flips_next;
  logic [63:0] flip_set;

  always_comb begin
    flip_set = 64'd0;
    if (flip_a_valid && flip_a[9:6] == flip_block)
      flip_set[flip_a[5:0]] = 1'b1;
    if (flip_b_valid && flip_b[9:6] == flip_block)
      flip_set[flip_b[5:0]] = 1'b1;
  end

  assign frozen_next = fetch_data ? ram_rdata : {2'b00, frozen[63:2]};
  assign flips_next = flip_load ? flip_set : {2'b00, flips[63:2]};

  // leaf operation
  logic       result_valid;
  logic [1:0] result_info;
  logic [1:0] result_bits;
  logic       hard0;
  logic [7:0] llr0;
  logic       negative1;
  logic [7:0] sum;
  logic [7:0] difference;

  assign llr0 = llr_f(leaf_a, leaf_b);
  assign hard0 = (leaf_a[7] ^ leaf_b[7]) & (|leaf_a) & (|leaf_b);
  assign sum = llr_sum(leaf_a, leaf_b);
  assign difference = llr_difference(leaf_a, leaf_b);
  assign decided[0] = ~frozen[0] & (hard0 ^ flips[0]);
  assign negative1 = decided[0] ? difference[7] : sum[7];
  assign decided[1] = ~frozen[1] & (negative1 ^ flips[1]);

  assign leaf_info = ~frozen[1:0];
  assign leaf_magnitude0 = llr_magnitude(llr0);
  assign leaf_magnitude_sum = llr_magnitude(sum);
  assign leaf_magnitude_difference = llr_magnitude(difference);

  always_ff @(posedge clk)
    if (rst_q)
      result_valid <= 1'b0;
    else
      result_valid <= leaf;

  always_ff @(posedge clk)
    if (leaf) begin
      result_info <= ~frozen[1:0];
      result_bits <= decided;
    end

  // CRC and information count
  logic [23:0] crc;
  logic [23:0] crc_first;
  logic [23:0] crc_next;
  logic [10:0] count;

  assign crc_first = result_info[0] ? crc_step(crc, result_bits[0], crc24) : crc;
  assign crc_next = result_info[1] ? crc_step(crc_first, result_bits[1], crc24) : crc_first;

  always_ff @(posedge clk)
    if (attempt_clear) begin
      crc <= 24'd0;
      count <= 11'd0;
    end else if (checkpoint_load) begin
      crc <= memory_data[23:0];
      count <= memory_data[34:24];
    end else if (result_valid) begin
      crc <= crc_next;
      count <= count + {10'd0, result_info[0]} + {10'd0, result_info[1]};
    end

  assign crc_zero = crc == 24'd0;
  assign info_count = count;
  assign checkpoint = {count, crc};

  // information-bit packing, 64 to a word
  logic [63:0] pack;
  logic [63:0] pack_filled;
  logic [63:0] pack_next;
  logic [5:0]  slot;
  logic        both;
  logic        complete;

  assign slot = count[5:0];
  assign both = &result_info;

  always_comb begin
    pack_filled = pack;
    if (|result_info)
      pack_filled[slot] = result_info[0] ? result_bits[0] : result_bits[1];
    if (both && slot != 6'd63)
      pack_filled[slot + 6'd1] = result_bits[1];
  end

  assign complete = result_valid & (((slot == 6'd63) & (|result_info)) | ((slot == 6'd62) & both));

  always_comb begin
    if (attempt_clear)
      pack_next = 64'd0;
    else if (pack_load)
      pack_next = memory_data;
    else if (complete)
      pack_next = {63'd0, both & (slot == 6'd63) & result_bits[1]};
    else
      pack_next = pack_filled;
  end

  // Write the partial word at the end unless the count ends on a word boundary, but always
  // write word 0, which is the output of a profile without information bits.
  assign pack_write = complete | (flush & ((slot != 6'd0) | (count == 11'd0)));
  assign pack_addr = {2'b00, flip_area, count[9:6]};
  assign pack_data = complete ? pack_filled : pack;

  // wide registers in four slices by bit index
  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic        wdata_clk;
    logic        rdata_clk;
    logic        shift_clk;
    logic        pack_clk;
    logic [15:0] wdata_slice;
    logic [15:0] rdata_slice;
    logic [15:0] frozen_slice;
    logic [15:0] flips_slice;
    logic [15:0] pack_slice;

    pdec_clock_gate u_wdata_gate (
      .clk(clk_group[q]),
      .enable(access_issue),
      .test_enable(scan_en),
      .gclk(wdata_clk)
    );

    pdec_clock_gate u_rdata_gate (
      .clk(clk_group[q]),
      .enable(access_reading),
      .test_enable(scan_en),
      .gclk(rdata_clk)
    );

    pdec_clock_gate u_shift_gate (
      .clk(clk_group[q]),
      .enable(leaf | fetch_data | flip_load),
      .test_enable(scan_en),
      .gclk(shift_clk)
    );

    pdec_clock_gate u_pack_gate (
      .clk(clk_group[q]),
      .enable(result_valid | attempt_clear | pack_load),
      .test_enable(scan_en),
      .gclk(pack_clk)
    );

    always_ff @(posedge wdata_clk)
      wdata_slice <= mask_wdata[16*q +: 16];

    always_ff @(posedge rdata_clk)
      rdata_slice <= ram_rdata[16*q +: 16];

    always_ff @(posedge shift_clk) begin
      if (leaf | fetch_data)
        frozen_slice <= frozen_next[16*q +: 16];
      if (leaf | flip_load)
        flips_slice <= flips_next[16*q +: 16];
    end

    always_ff @(posedge pack_clk)
      pack_slice <= pack_next[16*q +: 16];

    assign ram_wdata[16*q +: 16] = wdata_slice;
    assign mask_rdata[16*q +: 16] = rdata_slice;
    assign frozen[16*q +: 16] = frozen_slice;
    assign flips[16*q +: 16] = flips_slice;
    assign pack[16*q +: 16] = pack_slice;
  end

endmodule

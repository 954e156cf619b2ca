// Clock and reset control

module pdec_clock_ctrl #(
  parameter int STEP_CELLS = 17
) (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic [3:0] clk_group,
  output logic       ring_clk_group,
  output logic       core_rst,
  output logic       ring_rst
);

  localparam int LINE_CELLS = 3 * STEP_CELLS;

  logic                shift_mode;
  logic [LINE_CELLS:0] line;
  logic                core_rst_n_sync;
  logic                ring_rst_n_sync;

  assign shift_mode = test_mode & scan_en;

  // Shift-clock delay line
  // Seventeen SLVT HB4xp67 cells make a step of about 580 ps at FF and 1.05 ns at SS.
  // SLVT keeps the SS to FF ratio near 1.8, where RVT gives 2.2 and leaves no step
  // that clears 400 ps at FF and stays near 1.1 ns at SS.
  assign line[0] = test_clk;

  for (genvar position = 0; position < LINE_CELLS; position++) begin : g_line
    pdec_delay_cell u_delay (
      .a(line[position]),
      .y(line[position + 1])
    );
  end

  // Group clock muxes, group g on tap g
  for (genvar group = 0; group < 4; group++) begin : g_group
    pdec_clock_mux u_mux (
      .clk_func(clk),
      .clk_test(line[group * STEP_CELLS]),
      .select_test(shift_mode),
      .clk_out(clk_group[group])
    );
  end

  // Ring clock mux on the group-0 tap
  pdec_clock_mux u_ring_mux (
    .clk_func(ring_clk),
    .clk_test(line[0]),
    .select_test(shift_mode),
    .clk_out(ring_clk_group)
  );

  // Synchronize the resets
  pdec_sync u_core_rst_sync (
    .clk(clk_group[0]),
    .rst(1'b0),
    .d(rst_n),
    .q(core_rst_n_sync)
  );

  pdec_sync u_ring_rst_sync (
    .clk(ring_clk_group),
    .rst(1'b0),
    .d(ring_rst_n),
    .q(ring_rst_n_sync)
  );

  // Bypass the synchronizers in test mode
  assign core_rst = test_mode ? ~rst_n : ~core_rst_n_sync;
  assign ring_rst = test_mode ? ~ring_rst_n : ~ring_rst_n_sync;

endmodule

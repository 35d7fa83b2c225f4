// ----------------------------------------------------------------------------
// sld_model_tb.sv  Hand-worked cases of the reference model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sld_model_tb;
  import sld_model_pkg::*;

  int errors = 0;

  task automatic expect_int(string what, longint got, longint expected);
    if (got !== expected) begin
      $display("ERROR: %s is %0d, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  initial begin
    sld_row_model row;
    settings_t    s;
    int           cost;
    int           pointer;
    int           previous [COLUMNS];

    // ========================================================================
    // Fit
    // ========================================================================

    // Ideal step: a, b, c = 300, 900, 900 -> num 600, den 1200, q 32, u 64
    expect_int("fit of a step", fit_offset(300, 900, 900), 64);
    // a, b, c = 100, 300, 200 -> num 100, den 600, 64/6 + 1/2 = 11.17, u 43
    expect_int("fit 100 300 200", fit_offset(100, 300, 200), 43);
    // a, b, c = 0, 65, 2 -> num 2, den 256, 64 * 2 / 256 = 1/2 exactly, ties up to q 1
    expect_int("fit tie upward", fit_offset(0, 65, 2), 33);
    // a, b, c = 2, 65, 0 -> -1/2 + 1/2 = 0, q 0
    expect_int("fit tie at minus half", fit_offset(2, 65, 0), 32);
    // a, b, c = 0, 10, 0 -> centred, q 0
    expect_int("fit centred", fit_offset(0, 10, 0), 32);

    // ========================================================================
    // Add-compare-select
    // ========================================================================

    foreach (previous[j])
      previous[j] = COST_MAX;

    // Near saturation: diagonal 1020, one skipped 1008 + 8 = 1016, m 10.
    // The one-skipped move wins before saturation, cost 1023, pointer 2.
    previous[9]  = 1020;
    previous[8]  = 1008;
    select(previous, 10, 16, 8, 16, 10, cost, pointer);
    expect_int("saturating cost", cost, 1023);
    expect_int("saturating pointer", pointer, 2);

    // Diagonal 20 ties one skipped 12 + 8: diagonal wins
    previous[19] = 20;
    previous[18] = 12;
    select(previous, 20, 16, 8, 16, 3, cost, pointer);
    expect_int("tie cost", cost, 23);
    expect_int("tie diagonal", pointer, 1);

    // Two skipped 4 + 16 = 20 ties one skipped 12 + 8, diagonal 21: two skipped
    previous[29] = 21;
    previous[28] = 12;
    previous[27] = 4;
    select(previous, 30, 16, 8, 16, 0, cost, pointer);
    expect_int("tie two skipped", pointer, 3);

    // Same stripe 4 + 16 = 20 ties one skipped 12 + 8: one skipped
    previous[25] = 4;
    previous[24] = 30;
    previous[23] = 12;
    previous[22] = 30;
    select(previous, 25, 16, 8, 16, 0, cost, pointer);
    expect_int("tie one skipped over same", pointer, 2);

    // Column 0 has only the same-stripe move: 5 + 16 = 21
    previous[0] = 5;
    select(previous, 0, 16, 8, 16, 1, cost, pointer);
    expect_int("column 0 cost", cost, 22);
    expect_int("column 0 pointer", pointer, 0);

    // ========================================================================
    // One step edge
    // ========================================================================

    // Pixels 100 up to x = 500 and 400 above give d = 300, 900, 900, 300 at
    // x = 499 to 502. Only x = 500 is a peak, with u = 64, so P = 64 * 500 + 32.
    row = new();
    foreach (row.pixel[x])
      row.pixel[x] = x <= 500 ? 100 : 400;
    row.decode();
    expect_int("step edges", row.edge_position.size(), 1);
    expect_int("step position", row.edge_position[0], 32032);
    expect_int("step polarity", row.edge_rising[0], 1);
    expect_int("step stripes", row.window.size(), 0);
    expect_int("step labels", row.label.size(), 1);
    expect_int("empty label", row.label[0], empty_label(0));

    // ========================================================================
    // One stripe with default settings
    // ========================================================================

    // Rise after x = 500 and fall after x = 510: w = 640, wq = 40. W1 24,
    // W2 48 give symbol 1, dist = min(16, 8) = 8 >= 2M, confidence 2. The
    // centre is (32032 + 32672) / 2 = 32352.
    row = new();
    row.row_number = 5;
    foreach (row.pixel[x])
      row.pixel[x] = (x > 500 && x <= 510) ? 700 : 100;
    row.decode();
    expect_int("stripe edges", row.edge_position.size(), 2);
    expect_int("stripe fall", row.edge_position[1], 32672);
    expect_int("stripe count", row.window.size(), 1);
    expect_int("stripe symbol", row.stripe_symbol[0], 1);
    expect_int("stripe confidence", row.stripe_confidence[0], 2);
    expect_int("stripe window", row.window[0], 16'h0009);
    expect_int("stripe centre", row.label[0].column, 32352);
    // Every projected window is 0, so m = 2 on each column, argmin column 0
    expect_int("stripe final cost", row.final_cost, 2);
    expect_int("stripe index", row.label[0].stripe, 0);
    expect_int("stripe label confidence", row.label[0].confidence, 2);
    expect_int("stripe label row", row.label[0].row, 5);

    // ========================================================================
    // Two stripes matched on columns 5 and 6
    // ========================================================================

    // Stripe 0 of 14 px (wq 56, symbol 2, dist 8, confidence 2) and stripe 1
    // of 9 px (wq 36, symbol 1, dist 12, confidence 3) give windows
    // 0: (2,2) (1,3) and 1: (1,3). Column 5 projects (2,1,3,3), column 6
    // (1,3,3,3), others (3,3,3,3). m[0][5] = 0, m[1][6] = 0, every other m
    // is the full confidence (5 and 3). C[1][6] = C[0][5] + 0 = 0, pointer 1.
    // With U = 4, stripe 1 (confidence 3) is unresolved and stripe 0 is not.
    row = new();
    row.row_number = 2046;
    s = reset_settings();
    s.unresolved_limit = 4;
    for (int j = 0; j < COLUMNS; j++)
      s.windows[8*j +: 8] = 8'hFF;
    s.windows[8*5 +: 8] = 8'b11_11_01_10;
    s.windows[8*6 +: 8] = 8'b11_11_11_01;
    row.settings = s;
    foreach (row.pixel[x])
      row.pixel[x] = ((x > 1000 && x <= 1014) || (x > 1030 && x <= 1039)) ? 900 : 100;
    row.decode();
    expect_int("pair count", row.window.size(), 2);
    expect_int("pair window 0", row.window[0], 16'h00_DA);
    expect_int("pair window 1", row.window[1], 16'h00_0D);
    expect_int("pair final cost", row.final_cost, 0);
    expect_int("pair final column", row.final_column, 6);
    expect_int("pair labels", row.label.size(), 2);
    expect_int("pair first index", row.label[0].stripe, 6);
    expect_int("pair first unresolved", row.label[0].unresolved, 1);
    expect_int("pair first end", row.label[0].end_of_row, 0);
    expect_int("pair last index", row.label[1].stripe, 5);
    expect_int("pair last confidence", row.label[1].confidence, 5);
    expect_int("pair last unresolved", row.label[1].unresolved, 0);
    expect_int("pair last end", row.label[1].end_of_row, 1);
    expect_int("pair row", row.label[1].row, 2046);

    // ========================================================================
    // Saturated row
    // ========================================================================

    // 44 stripes of 14 px and every projected symbol 3. A path of 43 moves
    // advances at most C - 1 = 31 columns, so it holds at least 12 moves
    // that cost 255 each, and the sum saturates.
    row = new();
    s = reset_settings();
    s.penalty_same  = 255;
    s.penalty_skip1 = 255;
    s.penalty_skip2 = 255;
    for (int j = 0; j < COLUMNS; j++)
      s.windows[8*j +: 8] = 8'hFF;
    row.settings = s;
    foreach (row.pixel[x])
      row.pixel[x] = (x >= 8 && (x - 8) % 40 >= 20 && (x - 8) % 40 < 34 && x < 8 + 40 * 44) ? 900 : 100;
    row.decode();
    expect_int("saturated stripes", row.window.size(), 44);
    expect_int("saturated cost", row.final_cost, 1023);
    expect_int("saturated flag", row.saturated, 1);
    expect_int("saturated index", row.label[0].stripe, 0);
    expect_int("saturated unresolved", row.label[43].unresolved, 1);

    // ========================================================================
    // Adjacent edges and the 256-edge limit
    // ========================================================================

    // Steps every 4 px at x = 3, 7, ... 2043 give 511 edges, so 256 are
    // kept and the flag is set.
    row = new();
    foreach (row.pixel[x])
      row.pixel[x] = ((x / 4) % 2 == 1) ? 800 : 100;
    row.decode();
    expect_int("dense kept", row.edge_position.size(), 256);
    expect_int("dense dropped", row.edges_dropped, 1);
    expect_int("dense found", row.edges_found, 511);

    // ========================================================================
    // Truncated-row labels
    // ========================================================================

    // Row 2047 of the list keeps confidence 0, bits 39, 38 and 33:23 set.
    // The overflow label adds code 15 in bits 37:34.
    expect_int("listed row 2047", empty_label(2047), 40'hC3_FF80_0000);
    expect_int("overflow label", overflow_label(), 40'hFF_FF80_0000);
    expect_int("overflow confidence", overflow_label().confidence, 15);
    expect_int("overflow row", overflow_label().row, 2047);

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", errors);
    $finish;
  end

endmodule

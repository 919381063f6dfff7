// ============================================================================
// sova_ecc_rows.v  Row syndromes, row erasures and row corrections
// ============================================================================

module sova_ecc_rows (
  input              clk,
  input              rst,

  // window visits
  input              visit,
  input              accumulate,
  input              first,
  input              clear_rc1,
  input              pass3,
  input      [4:0]   track,
  input      [15:0]  erased,
  input      [127:0] data_in,
  output     [127:0] data_out,
  output             data_changed,
  output     [15:0]  rc1_bits,
  output     [15:0]  rc3_bits,

  // row decoding
  input              forney_start,
  output             forney_busy,
  output reg         row_error
);

  // ==========================================================================
  // Row ring
  // ==========================================================================

  // Entries 0 to 15 are the rows of the window being visited. Each visit and
  // each rotation moves the ring on by one window of 16 rows.
  reg [7:0]  syn0  [0:63];
  reg [7:0]  syn1  [0:63];
  reg [1:0]  count [0:63];
  reg [4:0]  pos1  [0:63];
  reg [4:0]  pos2  [0:63];

  // rows corrected by the first and by the third pass
  reg [63:0] rc1;
  reg [63:0] rc3;

  reg        rotate;
  reg        write_back;
  reg [5:0]  write_index;
  reg [7:0]  write_e1;
  reg [7:0]  write_e2;
  reg        write_fixed;

  // ==========================================================================
  // Visit of one window word
  // ==========================================================================

  wire [7:0]  new_syn0  [0:15];
  wire [7:0]  new_syn1  [0:15];
  wire [1:0]  new_count [0:15];
  wire [4:0]  new_pos1  [0:15];
  wire [4:0]  new_pos2  [0:15];
  wire [15:0] changed;

  genvar j;

  generate
    for (j = 0; j < 16; j = j + 1) begin : g_visit
      wire [7:0] byte_in;
      wire [7:0] base0;
      wire [7:0] base1;
      wire [1:0] base_count;
      wire [7:0] times_alpha;
      wire       fixed;
      wire       hit1;
      wire       hit2;
      wire [7:0] fix;

      assign byte_in = data_in[8*j+7:8*j];

      // syndromes and erasure positions
      assign base0        = first ? 8'h00 : syn0[j];
      assign base1        = first ? 8'h00 : syn1[j];
      assign base_count   = first ? 2'd0 : count[j];
      assign times_alpha  = {base1[6:0], 1'b0} ^ (base1[7] ? 8'h1d : 8'h00);
      assign new_syn0[j]  = base0 ^ byte_in;
      assign new_syn1[j]  = times_alpha ^ byte_in;
      assign new_count[j] = (erased[j] && base_count != 2'd3) ? base_count + 2'd1 : base_count;
      assign new_pos1[j]  = (erased[j] && base_count == 2'd0) ? track : pos1[j];
      assign new_pos2[j]  = (erased[j] && base_count == 2'd1) ? track : pos2[j];

      // corrections, e1 and e2 held in the syndrome fields
      assign fixed      = pass3 ? rc3[j] : rc1[j];
      assign hit1       = fixed && pos1[j] == track;
      assign hit2       = fixed && count[j] == 2'd2 && pos2[j] == track;
      assign fix        = (hit1 ? syn0[j] : 8'h00) ^ (hit2 ? syn1[j] : 8'h00);
      assign changed[j] = hit1 || hit2;
      assign data_out[8*j+7:8*j] = byte_in ^ fix;
    end
  endgenerate

  assign data_changed = |changed;
  assign rc1_bits     = rc1[15:0];
  assign rc3_bits     = rc3[15:0];

  // ==========================================================================
  // Ring update
  // ==========================================================================

  integer k;

  always @(posedge clk) begin
    if (visit || rotate) begin
      for (k = 0; k < 48; k = k + 1) begin
        syn0[k]  <= syn0[k+16];
        syn1[k]  <= syn1[k+16];
        count[k] <= count[k+16];
        pos1[k]  <= pos1[k+16];
        pos2[k]  <= pos2[k+16];
      end
      for (k = 0; k < 16; k = k + 1) begin
        if (visit && accumulate) begin
          syn0[k+48]  <= new_syn0[k];
          syn1[k+48]  <= new_syn1[k];
          count[k+48] <= new_count[k];
          pos1[k+48]  <= new_pos1[k];
          pos2[k+48]  <= new_pos2[k];
        end else begin
          syn0[k+48]  <= syn0[k];
          syn1[k+48]  <= syn1[k];
          count[k+48] <= count[k];
          pos1[k+48]  <= pos1[k];
          pos2[k+48]  <= pos2[k];
        end
      end
    end else if (write_back) begin
      syn0[write_index] <= write_e1;
      syn1[write_index] <= write_e2;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rc1 <= 64'd0;
      rc3 <= 64'd0;
    end else if (visit || rotate) begin
      rc1 <= {(clear_rc1 ? 16'd0 : rc1[15:0]), rc1[63:16]};
      rc3 <= {((visit && accumulate && first) ? 16'd0 : rc3[15:0]), rc3[63:16]};
    end else if (write_back && !pass3) begin
      rc1[write_index] <= write_fixed;
    end else if (write_back && pass3) begin
      rc3[write_index] <= write_fixed;
    end
  end

  // ==========================================================================
  // Row decoding sequence
  // ==========================================================================

  // Sixteen rows are issued, the pipeline drains, the ring rotates, and this
  // repeats for the four windows.
  reg        running;
  reg [1:0]  group;
  reg [4:0]  step;

  wire issue = running && !step[4];

  // rotate is registered because it enables every entry of the ring
  always @(posedge clk) begin
    if (rst)
      rotate <= 1'b0;
    else
      rotate <= running && step == 5'd19;
  end

  always @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      group   <= 2'd0;
      step    <= 5'd0;
    end else if (forney_start) begin
      running <= 1'b1;
      group   <= 2'd0;
      step    <= 5'd0;
    end else if (rotate) begin
      step  <= 5'd0;
      group <= group + 2'd1;
      if (group == 2'd3)
        running <= 1'b0;
    end else if (running) begin
      step <= step + 5'd1;
    end
  end

  assign forney_busy = running;

  // ==========================================================================
  // Row Forney pipeline
  // ==========================================================================

  // Stage A, locators of the two erasures
  wire [5:0] pick = {2'b00, step[3:0]};
  wire [7:0] locator1;
  wire [7:0] locator2;

  sova_gf_pow #(.LAST(31), .POWER(1)) u_locator1 (
    .position ({1'b0, pos1[pick]}),
    .value    (locator1)
  );

  sova_gf_pow #(.LAST(31), .POWER(1)) u_locator2 (
    .position ({1'b0, pos2[pick]}),
    .value    (locator2)
  );

  reg        pick_valid;
  reg [3:0]  pick_index;
  reg [7:0]  pick_syn0;
  reg [7:0]  pick_syn1;
  reg [1:0]  pick_count;
  reg [7:0]  pick_x1;
  reg [7:0]  pick_x2;

  always @(posedge clk) begin
    pick_valid <= issue;
    pick_index <= step[3:0];
    pick_syn0  <= syn0[pick];
    pick_syn1  <= syn1[pick];
    pick_count <= count[pick];
    pick_x1    <= locator1;
    pick_x2    <= locator2;
  end

  // Stage B, numerator and sum of locators
  wire [7:0] syn0_x1;

  sova_gf_mul u_syn0_x1 (
    .a       (pick_syn0),
    .b       (pick_x1),
    .product (syn0_x1)
  );

  reg        sum_valid;
  reg [3:0]  sum_index;
  reg [7:0]  sum_syn0;
  reg [7:0]  sum_syn1;
  reg [1:0]  sum_count;
  reg [7:0]  sum_lambda;
  reg [7:0]  sum_numerator;

  always @(posedge clk) begin
    sum_valid     <= pick_valid;
    sum_index     <= pick_index;
    sum_syn0      <= pick_syn0;
    sum_syn1      <= pick_syn1;
    sum_count     <= pick_count;
    sum_lambda    <= pick_x1 ^ (pick_count == 2'd2 ? pick_x2 : 8'h00);
    sum_numerator <= syn0_x1 ^ pick_syn1;
  end

  // Stage C, inverse of the locator sum
  wire [7:0] lambda_inverse;

  sova_gf_inv u_inverse (
    .value   (sum_lambda),
    .inverse (lambda_inverse)
  );

  reg        inv_valid;
  reg [3:0]  inv_index;
  reg [7:0]  inv_syn0;
  reg [7:0]  inv_syn1;
  reg [1:0]  inv_count;
  reg [7:0]  inv_value;
  reg [7:0]  inv_numerator;

  always @(posedge clk) begin
    inv_valid     <= sum_valid;
    inv_index     <= sum_index;
    inv_syn0      <= sum_syn0;
    inv_syn1      <= sum_syn1;
    inv_count     <= sum_count;
    inv_value     <= lambda_inverse;
    inv_numerator <= sum_numerator;
  end

  // Stage D, erasure values e1 = N / L + S0 and e2 = e1 + S0
  wire [7:0] quotient;

  sova_gf_mul u_quotient (
    .a       (inv_numerator),
    .b       (inv_value),
    .product (quotient)
  );

  wire [7:0] e1 = quotient ^ inv_syn0;
  wire       correctable = inv_count == 2'd1 || inv_count == 2'd2;

  always @* begin
    write_back  = inv_valid && correctable;
    write_index = {2'b00, inv_index};
    write_e1    = e1;
    write_e2    = e1 ^ inv_syn0;
    write_fixed = correctable;
  end

  // After the third pass a row is clean only if its syndromes end at zero.
  // Two erasures use both syndromes, one erasure leaves S0 + e1.
  wire row_bad = (inv_count == 2'd0 && (inv_syn0 != 8'h00 || inv_syn1 != 8'h00))
              || (inv_count == 2'd1 && e1 != inv_syn0)
              || inv_count == 2'd3;

  always @(posedge clk) begin
    if (rst || forney_start)
      row_error <= 1'b0;
    else if (inv_valid && pass3 && row_bad)
      row_error <= 1'b1;
  end

endmodule

// MAC lane

module mac_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0,
  localparam int ROWS = (16 - LANE + LANES - 1) / LANES
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [7:0][127:0]    weight_row,
  input  logic                 weight_load_low,
  input  logic                 weight_load_high,
  input  logic [ROWS-1:0]      lane_row,
  input  logic [127:0]         feature,
  output logic [19:0]          lane_sum
);

  logic [ROWS-1:0][127:0] weight;
  logic [ROWS-1:0]        row_select;
  logic                   feature_clk;
  logic [127:0]           weight_next;
  logic [127:0]           weight_now;
  (* keep *)
  logic [127:0]           feature_local;
  logic [2:0]             stage_valid;
  logic [15:0][15:0]      product_next;
  logic [15:0][15:0]      product;
  logic [3:0][17:0]       quad_next;
  logic [3:0][17:0]       quad_sum;
  logic [19:0]            lane_next;
  logic                   low_clk;
  logic                   high_clk;
  logic                   select_clk;
  logic                   product_clk;
  logic                   quad_clk;
  logic                   sum_clk;

  // Hold the weight rows of this lane's channels
  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (weight_load_low),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (weight_load_high),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  for (genvar row = 0; row < ROWS; row++) begin : g_weight
    localparam int CHANNEL = LANE + LANES * row;
    logic [127:0] stored;

    if (CHANNEL < 8) begin : g_low
      always_ff @(posedge low_clk) begin
        stored <= weight_row[CHANNEL];
      end
    end else begin : g_high
      always_ff @(posedge high_clk) begin
        stored <= weight_row[CHANNEL - 8];
      end
    end

    assign weight[row] = stored;
  end

  // Step the row select and the stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      row_select <= '0;
      stage_valid <= '0;
    end else begin
      row_select <= lane_row;
      stage_valid <= {stage_valid[1:0], |row_select};
    end
  end

  // Repeat the pair's features inside the lane. Each lane keeps its own
  // copy, so that the broadcast takes a cycle of its own and the products
  // see only the fan-out of one lane.
  clock_gate u_feature_gate (
    .clk     (clk),
    .enable  (row_select[0]),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (feature_clk)
  );

  always_ff @(posedge feature_clk) begin
    feature_local <= feature;
  end

  // Select the weight row of the channel in turn
  always_comb begin
    weight_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      weight_next = weight_next | ({128{row_select[row]}} & weight[row]);
    end
  end

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (|row_select),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    weight_now <= weight_next;
  end

  // Multiply each input channel by its weight
  always_comb begin
    for (int channel = 0; channel < 16; channel++) begin
      product_next[channel] = $signed(feature_local[8 * channel +: 8]) * $signed(weight_now[8 * channel +: 8]);
    end
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (stage_valid[0]),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // Add the products in groups of four
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      quad_next[group] = 18'($signed(product[4 * group])) + 18'($signed(product[4 * group + 1]))
                       + 18'($signed(product[4 * group + 2])) + 18'($signed(product[4 * group + 3]));
    end
  end

  clock_gate u_quad_gate (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_sum <= quad_next;
  end

  // Add the four groups
  assign lane_next = 20'($signed(quad_sum[0])) + 20'($signed(quad_sum[1]))
                   + 20'($signed(quad_sum[2])) + 20'($signed(quad_sum[3]));

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (stage_valid[2]),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    lane_sum <= lane_next;
  end

endmodule

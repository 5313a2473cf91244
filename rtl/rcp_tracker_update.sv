module rcp_tracker_update #(
  parameter int LANES = 2
) (
  input  logic [255:0] window,
  input  logic [9:0] point,
  input  logic [3:0] lap,
  input  logic [9:0] reference,
  input  logic [LANES-1:0] valid,
  input  logic [LANES-1:0] near,
  input  logic [LANES-1:0] behind,
  input  logic [LANES-1:0] far,
  input  logic [LANES-1:0][10:0] offset,
  input  logic [LANES-1:0][8:0] tsn,
  input  logic room_first,
  input  logic room_second,
  input  logic counted_before,
  input  logic [LANES-1:0] passed,
  output logic [255:0] window_next,
  output logic [9:0] point_next,
  output logic [9:0] point_after_first,
  output logic [LANES-1:0] is_new,
  output logic [LANES-1:0] at_point,
  output logic [LANES-1:0] refused,
  output logic [LANES-1:0] duplicate,
  output logic [LANES-1:0] beyond,
  output logic [LANES-1:0] counted
);

  logic [7:0] start;
  logic [9:0] advance;

  assign start = point[7:0];

  // advance since the offsets were taken in C1
  assign advance = point - reference;

  // bit i holds bit 8 of the last TSN received at residue i, and a TSN counts as received when its own bit 8 matches
  // the bits that the point passes therefore need no clearing

  // missing TSNs above and below the point
  logic [255:0] start_greater;
  logic [255:0] start_at_least;
  logic [255:0] missing;
  logic [255:0] missing_above;
  logic [255:0] missing_below;

  rcp_tracker_thermometer u_start (
    .value(start),
    .greater(start_greater),
    .at_least(start_at_least),
    .equal()
  );

  // bit 8 of the point comes in four register copies, one for each quarter of the window
  for (genvar part = 0; part < 4; part++) begin : g_missing
    assign missing[64 * part +: 64] = window[64 * part +: 64] ^ {64{lap[part]}} ^ ~start_at_least[64 * part +: 64];
  end
  assign missing_above = missing & start_greater;
  assign missing_below = missing & ~start_at_least;

  // first and second missing TSN after the point
  logic above_one;
  logic above_two;
  logic [7:0] above_first;
  logic [7:0] above_second;
  logic below_one;
  logic below_two;
  logic [7:0] below_first;
  logic [7:0] below_second;

  rcp_tracker_zeros u_above (
    .zeros(missing_above),
    .found_one(above_one),
    .found_two(above_two),
    .first(above_first),
    .second(above_second)
  );

  rcp_tracker_zeros u_below (
    .zeros(missing_below),
    .found_one(below_one),
    .found_two(below_two),
    .first(below_first),
    .second(below_second)
  );

  logic [7:0] first_gap;
  logic [7:0] second_gap;
  logic first_wraps;
  logic second_wraps;
  logic [9:0] point_first;
  logic [9:0] point_second;
  logic [9:0] point_full;

  // a missing TSN at the point itself stands for a full lap
  always_comb begin
    if (above_one) begin
      first_gap = above_first;
    end else if (below_one) begin
      first_gap = below_first;
    end else begin
      first_gap = start;
    end
    if (above_two) begin
      second_gap = above_second;
    end else if (above_one & below_one) begin
      second_gap = below_first;
    end else if (above_one) begin
      second_gap = start;
    end else if (below_two) begin
      second_gap = below_second;
    end else begin
      second_gap = start;
    end
  end

  assign first_wraps = ~above_one;
  assign second_wraps = ~above_two;
  assign point_first = {point[9:8] + {1'b0, first_wraps}, first_gap};
  assign point_second = {point[9:8] + {1'b0, second_wraps}, second_gap};
  assign point_full = point + 10'd257;

  // lane positions
  logic signed [12:0] distance [LANES];
  logic [LANES-1:0] received;
  logic [LANES-1:0] gapless;
  logic [LANES-1:0][255:0] position;
  logic any_above;

  assign any_above = |missing_above;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [255:0] lane_at_least;
    logic [255:0] lane_below;
    logic inside_above;
    logic inside_below;

    rcp_tracker_thermometer u_tsn (
      .value(tsn[j][7:0]),
      .greater(),
      .at_least(lane_at_least),
      .equal(position[j])
    );

    assign distance[j] = signed'({2'b00, offset[j]}) - signed'({3'b000, advance});
    assign received[j] = window[tsn[j][7:0]] ~^ tsn[j][8];
    assign lane_below = ~lane_at_least;
    assign inside_above = |(missing_above & lane_below);
    assign inside_below = |(missing_below & lane_below);

    // nothing missing strictly between the point and this TSN
    assign gapless[j] = (start < tsn[j][7:0]) ? ~inside_above : (~any_above & ~inside_below);
  end

  // first lane
  logic in_window_0;
  logic point_0;
  logic candidate_0;
  logic first_at_point;

  assign in_window_0 = valid[0] & near[0] & (distance[0] >= 13'sd1) & (distance[0] <= 13'sd256);
  assign point_0 = valid[0] & near[0] & (distance[0] == 13'sd1);
  assign candidate_0 = in_window_0 & ~received[0];
  // a record at the point that a later packet passed is judged by room like one above it
  assign is_new[0] = candidate_0 & ((point_0 & ~passed[0]) | (counted_before ? room_second : room_first));
  assign refused[0] = candidate_0 & ~is_new[0];
  assign at_point[0] = point_0;
  assign duplicate[0] = valid[0] & (behind[0] | (near[0] & (distance[0] <= 13'sd0)) | (in_window_0 & received[0]));
  assign beyond[0] = valid[0] & (far[0] | (near[0] & (distance[0] > 13'sd256)));
  assign counted[0] = is_new[0] & (~point_0 | passed[0]);
  assign first_at_point = is_new[0] & point_0;
  assign point_after_first = first_at_point ? point_first : point;

  if (LANES == 2) begin : g_pair
    logic in_window_1;
    logic point_1;
    logic late_1;
    logic late_point_1;
    logic same_tsn;
    logic normal_1;
    logic late_new_1;
    logic candidate_1;
    logic frontier_1;
    logic start_second;
    logic second_from_0;
    logic second_from_1;
    logic full_lap;

    assign in_window_1 = valid[1] & near[1] & (distance[1] >= 13'sd1) & (distance[1] <= 13'sd256);
    assign point_1 = valid[1] & near[1] & (distance[1] == 13'sd1);
    assign late_1 = valid[1] & near[1] & (distance[1] >= 13'sd257) & (distance[1] <= 13'sd512);
    assign late_point_1 = valid[1] & near[1] & (distance[1] == 13'sd257);
    assign same_tsn = tsn[1][7:0] == tsn[0][7:0];

    // in the window before the first lane moved the point
    assign normal_1 = in_window_1 & ~received[1] & ~(same_tsn & is_new[0]);
    assign frontier_1 = gapless[1] & ~received[1];

    // past the window until the first lane moved the point over the TSN 256 below it
    assign late_new_1 = late_1 & first_at_point & ((tsn[1][7:0] == start) | frontier_1);

    assign candidate_1 = normal_1 | late_new_1;
    assign at_point[1] = normal_1 ? (first_at_point ? frontier_1 : point_1) : (late_point_1 & gapless[1]);
    assign is_new[1] = candidate_1 & ((at_point[1] & ~passed[1]) | ((counted_before | counted[0]) ? room_second : room_first));
    assign refused[1] = candidate_1 & ~is_new[1];
    assign duplicate[1] = valid[1] & (behind[1] | (near[1] & (distance[1] <= 13'sd0)) | (in_window_1 & (received[1] | (same_tsn & is_new[0]))));
    assign beyond[1] = valid[1] & (far[1] | (near[1] & (distance[1] > 13'sd512)) | (late_1 & ~late_new_1));
    assign counted[1] = is_new[1] & (~at_point[1] | passed[1]);

    // the point moves over one run of received TSNs, or over two when the pair fills the first gap too
    assign start_second = is_new[1] & normal_1 & point_1;
    assign second_from_0 = first_at_point & is_new[1] & normal_1 & frontier_1;
    assign second_from_1 = start_second & counted[0] & gapless[0];
    assign full_lap = first_at_point & is_new[1] & late_new_1 & at_point[1];

    always_comb begin
      if (~first_at_point & ~start_second) begin
        point_next = point;
      end else if (full_lap) begin
        point_next = point_full;
      end else if (second_from_0 | second_from_1) begin
        point_next = point_second;
      end else begin
        point_next = point_first;
      end
    end

    assign window_next = window ^ (position[0] & {256{is_new[0]}}) ^ (position[1] & {256{is_new[1]}});
  end else begin : g_single
    assign point_next = first_at_point ? point_first : point;
    assign window_next = window ^ (position[0] & {256{is_new[0]}});
  end

endmodule

module rcp_tracker_received (
  input  logic [255:0] window,
  input  logic [9:0] point,
  output logic [255:0] received,
  output logic any
);

  logic [255:0] at_least;
  logic [255:0] same_lap;

  rcp_tracker_thermometer u_point (
    .value(point[7:0]),
    .greater(),
    .at_least(at_least),
    .equal()
  );

  // positions below the point already hold the next lap
  assign same_lap = window ^ at_least;
  assign received = same_lap ^ {256{point[8]}};

  // The lap bit is applied after the reduction, so that it drives one gate instead of 256.
  assign any = point[8] ? ~&same_lap : |same_lap;

endmodule

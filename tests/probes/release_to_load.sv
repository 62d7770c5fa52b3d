module nrc_release_to_load_probe (
  input logic       clk,
  input logic       reset,
  input logic       plan_load,
  input logic       plan_loaded,
  input logic       release_plan,
  input logic       update_valid,
  input logic       update_last,
  input logic [6:0] ctu_rows,
  input logic [6:0] ctu_cols
);

  longint edge_number = 0;
  longint release_edge = -1;
  bit     release_by_control = 1'b0;

  int     releases = 0;
  int     control_releases = 0;
  int     loads = 0;
  int     pairs = 0;
  int     reset_between = 0;
  longint shortest = -1;
  longint shortest_release_edge = -1;
  bit     shortest_by_control = 1'b0;
  int     shortest_rows = 0;
  int     shortest_cols = 0;
  longint shortest_control = -1;
  longint shortest_last = -1;

  function automatic string distance_text(longint distance);
    return distance < 0 ? "none" : $sformatf("%0d", distance);
  endfunction

  // Values are read before the edge's updates, so each test below is the one that the
  // corrector makes at this edge.
  always @(posedge clk) begin
    if (reset) begin
      if (release_edge >= 0) reset_between++;
      release_edge = -1;
    end else if (plan_load) begin
      loads++;
      if (release_edge >= 0) begin
        longint distance;
        distance = edge_number - release_edge;
        pairs++;
        if (shortest < 0 || distance < shortest) begin
          shortest = distance;
          shortest_release_edge = release_edge;
          shortest_by_control = release_by_control;
          shortest_rows = ctu_rows;
          shortest_cols = ctu_cols;
        end
        if (release_by_control && (shortest_control < 0 || distance < shortest_control)) shortest_control = distance;
        if (!release_by_control && (shortest_last < 0 || distance < shortest_last)) shortest_last = distance;
      end
      release_edge = -1;
    end else if (plan_loaded && (release_plan || (update_valid && update_last))) begin
      releases++;
      release_by_control = !(update_valid && update_last);
      if (release_by_control) control_releases++;
      release_edge = edge_number;
    end
    edge_number++;
  end

  final begin
    string kind;
    kind = "-";
    if (shortest >= 0 && shortest_by_control) kind = "control";
    if (shortest >= 0 && !shortest_by_control) kind = "bits_last";
    $display("release_to_load releases %0d control %0d bits_last %0d loads %0d pairs %0d reset_between %0d shortest %s by %s at edge %0d geometry %0dx%0d control_shortest %s bits_last_shortest %s",
             releases, control_releases, releases - control_releases, loads, pairs, reset_between,
             distance_text(shortest), kind,
             shortest_release_edge, shortest_rows, shortest_cols,
             distance_text(shortest_control), distance_text(shortest_last));
  end

endmodule

bind nrc_corrector nrc_release_to_load_probe u_release_to_load (
  .clk          (clk),
  .reset        (reset),
  .plan_load    (plan_load),
  .plan_loaded  (plan_loaded),
  .release_plan (release_plan),
  .update_valid (update_valid),
  .update_last  (update_last),
  .ctu_rows     (ctu_rows),
  .ctu_cols     (ctu_cols)
);

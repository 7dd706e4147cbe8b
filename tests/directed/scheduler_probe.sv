// Counts lost detection windows and dropped jobs in the job scheduler, and the longest window wait.
module scheduler_probe (
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] pending,
  input logic [15:0] window_done,
  input logic [15:0] pending_clear,
  input logic        overrun,
  input logic        detection_take,
  input logic        detection_late
);

  longint cycle = 0;
  longint since [16];
  longint skipped [4];
  longint longest_wait [4];
  longint taken [4];
  longint demodulation_dropped = 0;
  longint late_detections = 0;

  initial begin
    for (int s = 0; s < 16; s++)
      since[s] = 0;
    for (int sf = 0; sf < 4; sf++) begin
      skipped[sf] = 0;
      longest_wait[sf] = 0;
      taken[sf] = 0;
    end
  end

  // Stream 4 x channel + s holds SF 7 + s. A window that completes while the previous one of its
  // stream is still pending and not taken in that cycle replaces it, so the older one is lost.
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int s = 0; s < 16; s++) begin
        if (pending[s] && (pending_clear[s] || window_done[s])) begin
          if (cycle - since[s] > longest_wait[s % 4])
            longest_wait[s % 4] = cycle - since[s];
        end
        if (pending_clear[s])
          taken[s % 4]++;
        if (pending[s] && !pending_clear[s] && window_done[s])
          skipped[s % 4]++;
        if (window_done[s])
          since[s] = cycle;
      end
      if (overrun)
        demodulation_dropped++;
      if (detection_take && detection_late)
        late_detections++;
    end
  end

  final begin
    $display("SCHEDULER windows_skipped %0d %0d %0d %0d", skipped[0], skipped[1], skipped[2], skipped[3]);
    $display("SCHEDULER windows_taken %0d %0d %0d %0d", taken[0], taken[1], taken[2], taken[3]);
    $display("SCHEDULER longest_window_wait %0d %0d %0d %0d", longest_wait[0], longest_wait[1], longest_wait[2],
             longest_wait[3]);
    $display("SCHEDULER demodulation_dropped %0d", demodulation_dropped);
    $display("SCHEDULER late_detections %0d", late_detections);
  end

endmodule

bind job_scheduler scheduler_probe u_scheduler_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .pending        (pending),
  .window_done    (window_done),
  .pending_clear  (pending_clear),
  .overrun        (overrun),
  .detection_take (detection_take),
  .detection_late (detection_late)
);

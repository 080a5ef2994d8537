// Design checks bound into the RTL

`timescale 1ns / 1ps

// Output queue
module ppf_out_checks (
  input logic clk,
  input logic rst_q,
  input logic frame_start,
  input logic abort,
  input logic push
);

  bit   armed = 1'b0;
  logic aborted;

  // Track an aborted frame until the next one starts
  always_ff @(posedge clk) begin
    if (rst_q)
      armed <= 1'b1;
    if (rst_q || frame_start)
      aborted <= 1'b0;
    else if (abort)
      aborted <= 1'b1;
  end

  // Check that no beat enters the queue in the cycle of an abort or after it.
  // An aborted frame's data is kept only where it already is, in the queue or
  // the port register, so the beat that arrives with the abort is dropped.
  always @(posedge clk) begin
    if (armed && !rst_q)
      assert (!(push && (abort || aborted)))
        else $error("ppf_out: a beat of an aborted frame entered the output queue");
  end

endmodule

// Line-buffer reader
module ppf_linebuf_checks (
  input logic       clk,
  input logic       rst_q,
  input logic       frame_end,
  input logic       rd_start,
  input logic       rd_need_taps,
  input logic [6:0] rd_row,
  input logic [8:0] rd_strip,
  input logic       rd_last_strip,
  input logic       bw_go,
  input logic       bw_last_step,
  input logic [1:0] bw_part,
  input logic [6:0] bw_row,
  input logic [8:0] bw_strip
);

  bit         armed = 1'b0;
  logic       written;
  logic [6:0] written_row;
  logic [8:0] written_strip;
  logic [8:0] need_strip;
  logic       ready;

  // Record the last strip of deblocked rows written, at the end of its Cr job
  always_ff @(posedge clk) begin
    if (rst_q)
      armed <= 1'b1;
    if (rst_q || frame_end)
      written <= 1'b0;
    else if (bw_go && bw_last_step && bw_part == 2'd2) begin
      written       <= 1'b1;
      written_row   <= bw_row;
      written_strip <= bw_strip;
    end
  end

  // Check that the tap rows of a strip have been written in the row above.
  // The taps of strip k take columns of strips k and k + 1 there, and the
  // left columns come from the previous read.
  assign need_strip = rd_last_strip ? rd_strip : rd_strip + 9'd1;
  assign ready      = written && ((written_row >= rd_row) ||
                                  ((written_row + 7'd1 == rd_row) && (written_strip >= need_strip)));

  always @(posedge clk) begin
    if (armed && !rst_q && rd_start && rd_need_taps)
      assert (ready)
        else $error("ppf_linebuf: tap rows read before the horizontal pass wrote them (row %0d, strip %0d)",
                    rd_row, rd_strip);
  end

endmodule

bind ppf_out ppf_out_checks u_checks (
  .clk         (clk),
  .rst_q       (rst_q),
  .frame_start (frame_start),
  .abort       (abort),
  .push        (push)
);

bind ppf_linebuf ppf_linebuf_checks u_checks (
  .clk           (clk),
  .rst_q         (rst_q),
  .frame_end     (pos_frame_end[SNOOP]),
  .rd_start      (rd_start),
  .rd_need_taps  (rd_need_taps),
  .rd_row        (pos_row[READ]),
  .rd_strip      (pos_strip[READ]),
  .rd_last_strip (pos_last_strip[READ]),
  .bw_go         (bw_go),
  .bw_last_step  (bw_last_step),
  .bw_part       (bw_part),
  .bw_row        (bw_row),
  .bw_strip      (bw_strip)
);

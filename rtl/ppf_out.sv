// Output stage

module ppf_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [39:0] in_data,

  input  logic        frame_start,
  input  logic        abort,
  input  logic [22:0] cfg_total_beats,

  output logic [39:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  input  logic        pix_out_ready,

  output logic        out_last,
  output logic        out_empty
);

  localparam int DEPTH = 4;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Mark the frame's first and last beats as they enter
  logic        blocked;
  logic        first_pending;
  logic        one_left;
  logic [22:0] beats_left;
  logic        push;

  assign push = in_valid && in_ready && !blocked && !abort;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      blocked       <= 1'b1;
      first_pending <= 1'b0;
      one_left      <= 1'b0;
      beats_left    <= '0;
    end else if (frame_start) begin
      blocked       <= 1'b0;
      first_pending <= 1'b1;
      one_left      <= cfg_total_beats == 23'd1;
      beats_left    <= cfg_total_beats;
    end else if (abort)
      blocked <= 1'b1;
    else if (push) begin
      first_pending <= 1'b0;
      one_left      <= beats_left == 23'd2;
      beats_left    <= beats_left - 23'd1;
      if (one_left)
        blocked <= 1'b1;
    end
  end

  // Queue four beats in front of the port register
  logic [39:0] queue_data [DEPTH];
  logic        queue_sof  [DEPTH];
  logic        queue_last [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic        load;
  logic        pop;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_ptr] <= in_data;
      queue_sof[write_ptr]  <= first_pending;
      queue_last[write_ptr] <= one_left;
    end
  end

  // Let pix_out_ready enable the port register and the read pointer directly
  logic valid_q;
  logic last_q;

  assign load = !valid_q || pix_out_ready;
  assign pop  = load && (count != 3'd0);

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_out_data <= queue_data[read_ptr];
      last_q       <= queue_last[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      pix_out_sof <= 1'b0;
    else if (pop)
      pix_out_sof <= queue_sof[read_ptr];
  end

  logic [2:0] count_next;
  logic       valid_next;

  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign valid_next = pop || (valid_q && !pix_out_ready);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      valid_q   <= 1'b0;
      in_ready  <= 1'b0;
      out_last  <= 1'b0;
      out_empty <= 1'b1;
    end else begin
      if (push)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      count     <= count_next;
      valid_q   <= valid_next;
      in_ready  <= count_next <= 3'd1;
      out_last  <= valid_q && pix_out_ready && last_q;
      out_empty <= (count_next == 3'd0) && !valid_next;
    end
  end

  assign pix_out_valid = valid_q & !rst;

endmodule

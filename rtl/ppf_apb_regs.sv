// APB register file

module ppf_apb_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic [1:0]  set_ctrl,
  output logic [28:0] set_size,
  output logic [9:0]  set_filter,
  output logic        commit,
  input  logic        pending,
  input  logic        core_active,
  input  logic        cnt_frame_done,
  input  logic        cnt_resync
);

  localparam logic [31:0] BLOCK_ID = 32'h5050_4631;

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_SIZE         = 10'h002;
  localparam logic [9:0] ADDR_FILTER       = 10'h003;
  localparam logic [9:0] ADDR_COMMIT       = 10'h004;
  localparam logic [9:0] ADDR_STATUS       = 10'h005;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h006;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h007;
  localparam logic [9:0] ADDR_FRAME_COUNT  = 10'h008;
  localparam logic [9:0] ADDR_RESYNC_COUNT = 10'h009;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Register the bus inputs
  logic        psel_q;
  logic        penable_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        pwrite_q;
  logic [9:0]  word_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge clk) begin
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    word_q    <= apb_paddr[11:2];
    pwdata_q  <= apb_pwdata;
  end

  // Answer in the cycle after the first access cycle. A transfer whose setup
  // phase fell into reset is answered once reset is over, so that its master
  // does not wait for ever.
  logic answered;
  logic setup_seen;
  logic missed;
  logic access;
  logic do_write;
  logic do_read;

  assign setup_seen = psel_q & !penable_q;
  assign missed     = psel_q & penable_q & !answered;
  assign access     = (setup_seen | missed) & !pready_q;
  assign do_write   = access & pwrite_q;
  assign do_read    = access & !pwrite_q;

  // Hold the registers
  logic [1:0]  ctrl;
  logic [11:0] width;
  logic [12:0] height;
  logic [2:0]  sharpness;
  logic [3:0]  intra_delta;
  logic [1:0]  damping;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] frame_count;
  logic [15:0] resync_count;

  // Decode the address
  logic known;
  logic read_only;

  always_comb begin
    known     = 1'b1;
    read_only = 1'b0;
    case (word_q)
      ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_RESYNC_COUNT: read_only = 1'b1;
      ADDR_CTRL, ADDR_SIZE, ADDR_FILTER, ADDR_COMMIT, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: ;
      default: known = 1'b0;
    endcase
  end

  // Check the set against the size limits
  logic size_legal;

  assign size_legal = (width >= 12'd64) && (width <= 12'd3840) && (width[2:0] == 3'd0)
                   && (height >= 13'd16) && (height <= 13'd4096) && (height[2:0] == 3'd0);

  logic commit_write;
  logic commit_busy;
  logic error;

  assign commit_write = do_write && (word_q == ADDR_COMMIT) && pwdata_q[0];
  assign commit_busy  = commit_write && pending;
  assign error        = access && (!known || (pwrite_q && read_only) || commit_busy);

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word_q)
      ADDR_ID:           read_data = BLOCK_ID;
      ADDR_CTRL:         read_data[1:0] = ctrl;
      ADDR_SIZE:         read_data = {3'd0, height, 4'd0, width};
      ADDR_FILTER:       read_data[9:0] = {damping, intra_delta, 1'b0, sharpness};
      ADDR_COMMIT:       read_data[0] = pending;
      ADDR_STATUS:       read_data[1:0] = {core_active, pending};
      ADDR_IRQ_STATUS:   read_data[2:0] = irq_status;
      ADDR_IRQ_ENABLE:   read_data[2:0] = irq_enable;
      ADDR_FRAME_COUNT:  read_data[15:0] = frame_count;
      ADDR_RESYNC_COUNT: read_data[15:0] = resync_count;
      default: ;
    endcase
  end

  // Complete the access
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
      answered  <= 1'b0;
    end else begin
      pready_q  <= access;
      if (access)
        answered <= 1'b1;
      else if (setup_seen || !psel_q)
        answered <= 1'b0;
      pslverr_q <= error;
      if (access)
        prdata_q <= (do_read && !error) ? read_data : 32'd0;
    end
  end

  // Write the configuration set
  logic write_ok;

  assign write_ok = do_write && !error;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctrl        <= '0;
      width       <= 12'd64;
      height      <= 13'd16;
      sharpness   <= '0;
      intra_delta <= '0;
      damping     <= '0;
      irq_enable  <= '0;
    end else if (write_ok) begin
      case (word_q)
        ADDR_CTRL:       ctrl <= pwdata_q[1:0];
        ADDR_SIZE: begin
          width  <= pwdata_q[11:0];
          height <= pwdata_q[28:16];
        end
        ADDR_FILTER: begin
          sharpness   <= pwdata_q[2:0];
          intra_delta <= pwdata_q[7:4];
          damping     <= pwdata_q[9:8];
        end
        ADDR_IRQ_ENABLE: irq_enable <= pwdata_q[2:0];
        default: ;
      endcase
    end
  end

  // Commit a legal set, flag an illegal one
  logic commit_legal;
  logic commit_illegal;

  assign commit_legal   = write_ok && commit_write && size_legal;
  assign commit_illegal = write_ok && commit_write && !size_legal;

  // Hand the commit over in the access cycle itself, so that the crossing sees
  // it before it can answer a fetch with the old set
  assign commit = commit_legal & !rst_q;

  // Set and clear the interrupt status, setting first
  logic [2:0] irq_clear;
  logic [2:0] irq_set;

  assign irq_clear = (write_ok && word_q == ADDR_IRQ_STATUS) ? pwdata_q[2:0] : 3'd0;
  assign irq_set   = {commit_illegal, cnt_resync, cnt_frame_done};

  always_ff @(posedge clk) begin
    if (rst_q)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  // Count frames and realignment events
  always_ff @(posedge clk) begin
    if (rst_q) begin
      frame_count  <= '0;
      resync_count <= '0;
    end else begin
      if (cnt_frame_done)
        frame_count <= frame_count + 16'd1;
      if (cnt_resync)
        resync_count <= resync_count + 16'd1;
    end
  end

  logic irq_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      irq_q <= 1'b0;
    else
      irq_q <= |(irq_status & irq_enable);
  end

  // Hold the outputs low while the domain is in reset
  assign apb_pready  = pready_q & !rst;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;
  assign apb_irq     = irq_q & !rst;

  assign set_ctrl   = ctrl;
  assign set_size   = {height, 4'd0, width};
  assign set_filter = {damping, intra_delta, 1'b0, sharpness};

endmodule

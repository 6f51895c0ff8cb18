// DMA stream ports: input beats under 16 credits, output beats from a 16-beat buffer.
module shg_dma (
  input  logic clk,
  input  logic rst_n,
  input  logic live,                   // synchronizer output, low from the first edge of a core reset

  // DMA input stream
  input  logic dma_in_valid,
  output logic dma_in_ready,
  input  logic [127:0] dma_in_data,
  input  logic dma_in_last,

  // DMA output stream
  output logic dma_out_valid,
  input  logic dma_out_ready,
  output logic [127:0] dma_out_data,
  output logic dma_out_last,

  // crossbar source 8
  output logic src_valid,
  output logic [127:0] src_data,
  output logic src_last,
  input  logic src_credit,
  input  logic src_routed,
  input  logic src_hold,
  output logic src_full,

  // crossbar destination 8
  input  logic dst_valid,
  input  logic [127:0] dst_data,
  input  logic dst_last,
  output logic dst_credit,
  output logic dst_empty
);

  localparam int DEPTH = 15;         // plus the output register, 16 beats

  logic [1:0] live_history_q;        // live at the last two edges
  logic ports_open;
  logic dst_credit_q;

  logic [4:0] credits_q;
  logic accept;

  logic out_valid_q;
  logic [127:0] out_data_q;
  logic out_last_q;
  logic [DEPTH-1:0][128:0] fifo_q;
  logic [3:0] write_ptr_q;
  logic [3:0] read_ptr_q;
  logic [3:0] count_q;

  logic take;
  logic out_free;
  logic fifo_filled;
  logic bypass;
  logic push;
  logic pop;
  logic out_load;
  logic [128:0] fifo_head;

  // PORT GATING
  // rst_n follows live through the three registers of the reset tree, and
  // the history here copies the first two. The ports open only when no low
  // sample of live is still on its way to rst_n. Otherwise a core reset over
  // a single edge opens them for a cycle on a buffer and credits that the
  // strip reset is about to clear. live is cleared asynchronously, so it is
  // used only through its samples: the ports close at the first edge that
  // samples it low, and every register of the engine sees the same cycle.
  always_ff @(posedge clk) begin
    live_history_q <= {live_history_q[0], live};
  end

  assign ports_open = (&live_history_q) & rst_n;

  // INPUT CREDITS
  assign dma_in_ready = ports_open & src_routed & (credits_q != 5'd0) & ~src_hold;
  assign accept = dma_in_valid & dma_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 5'd16;
    end else begin
      credits_q <= credits_q - {4'd0, accept} + {4'd0, src_credit};
    end
  end

  assign src_valid = accept;
  assign src_data = dma_in_data;
  assign src_last = dma_in_last;
  assign src_full = credits_q == 5'd16;

  // OUTPUT BUFFER
  // A beat bypasses the FIFO only into an empty buffer. The FIFO write does
  // not wait for dma_out_ready, which arrives late in the cycle, at the cost
  // of one bubble when a beat lands as the last one leaves.
  assign dma_out_valid = out_valid_q & ports_open;
  assign take = dma_out_valid & dma_out_ready;
  assign out_free = ~out_valid_q | take;
  assign fifo_filled = count_q != 4'd0;
  assign bypass = dst_valid & ~out_valid_q & ~fifo_filled;
  assign push = dst_valid & ~bypass;
  assign pop = out_free & fifo_filled;
  assign out_load = pop | bypass;
  assign fifo_head = fifo_q[read_ptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= fifo_filled | bypass;
      end
      if (push) begin
        write_ptr_q <= (write_ptr_q == 4'(DEPTH - 1)) ? 4'd0 : write_ptr_q + 4'd1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == 4'(DEPTH - 1)) ? 4'd0 : read_ptr_q + 4'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= fifo_filled ? fifo_head[127:0] : dst_data;
      out_last_q <= fifo_filled ? fifo_head[128] : dst_last;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push & (write_ptr_q == 4'(e))) begin
        fifo_q[e] <= {dst_last, dst_data};
      end
    end
  end

  assign dma_out_data = out_data_q;
  assign dma_out_last = out_last_q;
  // The credit leaves from a register, since dma_out_ready arrives late.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dst_credit_q <= 1'b0;
    else
      dst_credit_q <= take;
  end

  assign dst_credit = dst_credit_q;
  assign dst_empty = ~out_valid_q & ~fifo_filled;

endmodule

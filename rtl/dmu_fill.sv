// ----------------------------------------------------------------------
// dmu_fill.sv          NoC fill row queue and writer
// ----------------------------------------------------------------------

module dmu_fill
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,

  // Fill port
  input  logic         fill_valid,
  input  logic [4:0]   fill_buf,
  input  logic         fill_last,
  input  logic [127:0] fill_data,
  output logic         fill_credit,

  // Buffer state of the tile's buffer
  output logic [4:0]   sel_buf,
  input  logic [9:0]   buf_copy,
  input  logic [9:0]   buf_head,
  input  logic [8:0]   buf_offset,
  input  logic [8:0]   buf_base,
  input  logic [9:0]   buf_size,
  output logic         claim,
  output logic [9:0]   claim_head,
  output logic [8:0]   claim_offset,

  // Bank write
  output logic         wr_valid,
  output logic [8:0]   wr_row,
  output logic [127:0] wr_data,
  input  logic         wr_grant,

  // Commit and errors
  output logic         commit_valid,
  output logic [4:0]   commit_buf,
  output logic [4:0]   commit_rows,
  output logic         fill_error,
  output logic         overflow
);

  // ----------------------------------------------------------------------
  // Port registers and row queue
  // ----------------------------------------------------------------------

  logic         in_valid;
  logic [4:0]   in_buf;
  logic         in_last;
  logic [127:0] in_data;
  logic         head_valid;
  logic [133:0] head;
  logic         queue_full;
  logic         queue_pop;
  logic [4:0]   head_buf;
  logic         head_last;
  logic [127:0] head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      fill_credit <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      in_valid    <= fill_valid;
      fill_credit <= queue_pop;
      overflow    <= in_valid && queue_full && !queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    in_buf  <= fill_buf;
    in_last <= fill_last;
    in_data <= fill_data;
  end

  dmu_fifo #(
    .WIDTH (134),
    .DEPTH (FILL_CREDITS)
  ) u_row_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (in_valid),
    .push_data  ({in_buf, in_last, in_data}),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_data  (head),
    .full       (queue_full),
    .count      ()
  );

  assign {head_buf, head_last, head_data} = head;

  // ----------------------------------------------------------------------
  // Writer: rows in arrival order at the write head
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } state_t;

  state_t     state;
  logic [4:0] tile_buf;
  logic [9:0] head_ptr;
  logic [8:0] offset;
  logic [4:0] count;
  logic [1:0] settle;
  logic [9:0] copy_reg;
  logic [8:0] base_reg;
  logic [9:0] size_reg;
  logic [9:0] used;
  logic       space_ok;
  logic [8:0] offset_next;
  logic       bad_buf;
  logic       write_row;
  logic       tile_end;
  logic       drop_row;
  logic       commit_at_grant;
  logic [4:0] commit_count;

  assign sel_buf   = tile_buf;
  assign bad_buf   = (head_buf >= 5'(NUM_BUFFERS));
  assign drop_row  = (state == IDLE) && head_valid && bad_buf;
  assign write_row = (state == RUN) && (settle == 2'd0) && space_ok && head_valid && !wr_valid && !bist_active;
  assign tile_end  = head_last || (count == 5'd15);
  assign queue_pop = write_row || drop_row;

  assign claim        = write_row;
  assign claim_head   = head_ptr + 10'd1;
  assign claim_offset = offset_next;

  always_ff @(posedge clk) begin
    copy_reg    <= buf_copy;
    base_reg    <= buf_base;
    size_reg    <= buf_size;
    used        <= head_ptr + 10'd1 - copy_reg;
    space_ok    <= (used <= size_reg);
    offset_next <= ({1'b0, offset} + 10'd1 >= size_reg) ? 9'd0 : offset + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= IDLE;
      settle <= 2'd0;
      count  <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && !bad_buf)
            state <= LOAD;
        end
        LOAD: begin
          state  <= RUN;
          settle <= 2'd3;
          count  <= 5'd0;
        end
        default: begin
          if (write_row) begin
            settle <= 2'd3;
            count  <= count + 5'd1;
            if (tile_end)
              state <= IDLE;
          end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      tile_buf <= head_buf;
    if (state == LOAD) begin
      head_ptr <= buf_head;
      offset   <= buf_offset;
    end else if (write_row) begin
      head_ptr <= claim_head;
      offset   <= offset_next;
    end
  end

  // Write request, held until granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (write_row) begin
      wr_valid <= 1'b1;
    end else if (wr_grant) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_row) begin
      wr_row          <= base_reg + offset;
      wr_data         <= head_data;
      commit_at_grant <= tile_end;
      commit_count    <= count + 5'd1;
    end
  end

  // Commit once the tile's last row is in the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      fill_error   <= 1'b0;
    end else begin
      commit_valid <= wr_valid && wr_grant && commit_at_grant;
      fill_error   <= drop_row ||
                      (write_row && ((head_buf != tile_buf) || ((count == 5'd15) && !head_last)));
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_grant) begin
      commit_buf  <= tile_buf;
      commit_rows <= commit_count;
    end
  end

endmodule

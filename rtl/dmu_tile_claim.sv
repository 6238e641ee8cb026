// ----------------------------------------------------------------------
// dmu_tile_claim.sv    Job sequencing and tile space claims
// ----------------------------------------------------------------------

module dmu_tile_claim
  import dmu_pkg::*;
#(
  parameter bit WRITE_SIDE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_active,

  // Job queue head
  input  logic       job_valid,
  output logic       job_pop,
  input  logic [4:0] job_buf,
  input  logic [1:0] job_format,
  input  logic       job_layout,
  input  logic [1:0] job_xpose,
  input  logic [7:0] job_tiles,

  // Buffer state of the job's buffer
  output logic [4:0] sel_buf,
  input  logic       head_moved,
  input  logic       claim_hold,
  input  logic [9:0] buf_copy,
  input  logic [9:0] buf_own_copy,
  input  logic [9:0] buf_head,
  input  logic [8:0] buf_offset,
  input  logic [8:0] buf_base,
  input  logic [9:0] buf_size,

  // Head and offset written back on a claim or a move
  output logic       claim,
  output logic [9:0] claim_head,
  output logic [8:0] claim_offset,

  // Claimed tile
  output logic       tile_valid,
  input  logic       tile_ready,
  output logic [4:0] tile_buf,
  output logic [1:0] tile_format,
  output logic       tile_layout,
  output logic [1:0] tile_xpose,
  output logic [8:0] tile_base,
  output logic [9:0] tile_size,
  output logic [8:0] tile_offset,
  output logic [4:0] tile_rows,
  output logic       tile_job_last
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } state_t;

  state_t     state;
  logic [4:0] job_buffer;
  logic [1:0] job_fmt;
  logic       job_lay;
  logic [1:0] job_xp;
  logic [7:0] tiles_left;
  logic [4:0] rows;
  logic [4:0] step;
  logic [9:0] head;
  logic [8:0] offset;
  logic [1:0] settle;

  logic [8:0] base_reg;
  logic [9:0] size_reg;
  logic [9:0] lead;
  logic       behind;
  logic       step_move;
  logic       move_ready;
  logic       catching_up;
  logic       take;
  logic       move;
  logic       space_ok;
  logic [8:0] offset_next;
  logic [9:0] offset_sum;

  assign sel_buf = job_buffer;

  logic [4:0] job_rows;
  logic [9:0] head_end;

  always_comb begin
    case (job_format)
      FMT_BF16: job_rows = 5'(ROWS_BF16);
      FMT_BFP8: job_rows = 5'(ROWS_BFP8);
      default:  job_rows = 5'(ROWS_FP8);
    endcase
  end

  assign job_pop = (state == IDLE) && job_valid && !bist_active;

  // A tile claim fills only an empty tile record. It waits while a copy
  // that passes the head is anywhere in the step's pipeline, from the copy
  // itself to the move's first step, so that it claims neither rows that a
  // commit or release has counted nor with a one-row step beside a tile's
  // offset and end.
  assign catching_up = lead[9] || behind || step_move || move_ready;
  assign take = (state == RUN) && (settle == 2'd0) && !catching_up && space_ok && !bist_active &&
                !tile_valid && !head_moved && !claim_hold;

  // A head that its own pointer copy has passed moves up a row at a time,
  // with its offset. Only a tile claimed before a BUF_CFG write and
  // committed or released after it can leave the head behind the copy.
  assign move = (state == RUN) && (settle == 2'd0) && move_ready && !head_moved && !claim_hold;

  assign claim        = take || move;
  assign claim_head   = head + 10'(step);
  assign claim_offset = offset_next;

  // The space check reads the slice's pointer copy in the claim's own cycle.
  // A reader that waits on each commit of a row-major BF16 writer then
  // starts its tile 9 cycles after the commit row is written, in the
  // opposite bank phase to the writer's next run of 8 rows. The head side
  // is registered, and a claim waits for it to settle.
  assign offset_sum = {1'b0, offset} + 10'(step);

  always_ff @(posedge clk) begin
    base_reg    <= buf_base;
    size_reg    <= buf_size;
    offset_next <= (offset_sum >= size_reg) ? 9'(offset_sum - size_reg) : offset_sum[8:0];
    head_end    <= head + 10'(step);
  end

  // The step and its kind reach the sums three cycles after the head, the
  // settle time. The copy only grows until the head moves, so a one-row
  // step seen three cycles back never passes it.
  assign lead = head - buf_own_copy;

  always_ff @(posedge clk) begin
    behind     <= lead[9];
    step       <= behind ? 5'd1 : rows;
    step_move  <= behind;
    move_ready <= step_move;
  end

  always_comb begin
    if (WRITE_SIDE)
      space_ok = (10'(head_end - buf_copy) <= size_reg);
    else
      space_ok = (10'(buf_copy - head) >= 10'(rows));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= IDLE;
      settle <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (job_pop)
            state <= LOAD;
        end
        LOAD: begin
          state  <= RUN;
          settle <= 2'd3;
        end
        default: begin
          if (claim) begin
            settle <= 2'd3;
            if (take && (tiles_left == 8'd0))
              state <= IDLE;
          end else if (head_moved) begin
            // Another claim or a configuration write moved the slice's
            // head, so the check starts again from the new head
            settle <= 2'd3;
          end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_buffer <= job_buf;
      job_fmt    <= job_format;
      job_lay    <= job_layout;
      job_xp     <= job_xpose;
      rows       <= job_rows;
      tiles_left <= job_tiles;
    end else if (take) begin
      tiles_left <= tiles_left - 8'd1;
    end
  end

  // Head and offset follow the slice's between claims
  always_ff @(posedge clk) begin
    if (claim) begin
      head   <= claim_head;
      offset <= offset_next;
    end else begin
      head   <= buf_head;
      offset <= buf_offset;
    end
  end

  // Tile record
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_valid <= 1'b0;
    else if (take)
      tile_valid <= 1'b1;
    else if (tile_ready)
      tile_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tile_buf      <= job_buffer;
      tile_format   <= job_fmt;
      tile_layout   <= job_lay;
      tile_xpose    <= job_xp;
      tile_base     <= base_reg;
      tile_size     <= size_reg;
      tile_offset   <= offset;
      tile_rows     <= rows;
      tile_job_last <= (tiles_left == 8'd0);
    end
  end

endmodule

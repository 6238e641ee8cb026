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
  input  logic         head_moved,
  input  logic         claim_hold,
  input  logic [9:0]   buf_copy,
  input  logic [9:0]   buf_own_copy,
  input  logic [9:0]   buf_head,
  input  logic [8:0]   buf_offset,
  input  logic [8:0]   buf_base,
  input  logic [9:0]   buf_size,
  output logic         claim,
  output logic [9:0]   claim_head,
  output logic [8:0]   claim_offset,

  // Bank writes, one waiting row for each bank
  output logic [1:0]        wr_valid,
  output logic              wr_urgent,
  output logic [1:0][7:0]   wr_addr,
  output logic [1:0][127:0] wr_data,
  input  logic [1:0]        wr_grant,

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
  logic [9:0] lead;
  logic       behind;
  logic       passed;
  logic       move_row;
  logic       space_ok;
  logic       space_two_ok;
  logic       claimed_before;
  logic       claimed_last;
  logic       tile_next;
  logic       reload;
  logic [8:0] offset_next;
  logic       bad_buf;
  logic [8:0] row_address;
  logic       row_bank;
  logic       write_row;
  logic       tile_end;
  logic       drop_row;
  logic       skip_row;
  logic [4:0] skips;
  logic       owed;
  logic [4:0] owed_buf;
  logic [4:0] owed_rows;
  logic       owed_commit;

  logic [1:0]      slot_valid;
  logic [1:0]      slot_remain;
  logic [1:0]      slot_commit;
  logic [1:0][4:0] slot_buf;
  logic [1:0][4:0] slot_rows;
  logic            slot_older;

  assign sel_buf     = tile_buf;
  assign bad_buf     = (head_buf >= 5'(NUM_BUFFERS));
  assign row_address = base_reg + offset;
  assign row_bank    = row_address[0];
  assign tile_end    = head_last || (count == 5'd15);
  assign queue_pop   = write_row || drop_row;

  // A row for an unknown buffer leaves the queue at once but still counts
  // in its tile. Its place is claimed later and left unwritten, so the rows
  // after it land in their own places.
  assign drop_row = head_valid && bad_buf && ((state == IDLE) || ((state == RUN) && (count != 5'd0)));

  // A tile of the same buffer follows on without a reload
  assign tile_next = (count == 5'd0) && (head_buf != tile_buf);
  assign reload    = (state == RUN) && (settle == 2'd0) && head_valid && tile_next && (skips == 5'd0) && !owed;

  // A claim needs the slot of its bank empty, so no grant reaches the claim
  assign write_row = (state == RUN) && (settle == 2'd0) && head_valid && !bad_buf && !bist_active &&
                     !tile_next && (skips == 5'd0) && !owed && !head_moved && !claim_hold && !passed &&
                     (claimed_before ? space_two_ok : space_ok) && !slot_valid[row_bank];

  // Dropped places, claimed ahead of any later row
  assign skip_row  = (state == RUN) && (settle == 2'd0) && !bist_active && (skips != 5'd0) &&
                     !head_moved && !claim_hold && !passed && (claimed_before ? space_two_ok : space_ok);

  // A head that the write copy has passed, after a BUF_CFG write over
  // claimed rows, moves up a place at a time, as a skip does. A reload
  // goes first, because it starts the space check again.
  assign move_row  = (state == RUN) && (settle == 2'd0) && behind && !head_moved && !claim_hold && !reload;

  // A tile whose last row was dropped commits once its skipped places are
  // claimed and its written rows have left the slots
  assign owed_commit = owed && (skips == 5'd0) && (slot_valid == 2'b00);

  assign claim        = write_row || skip_row || move_row;
  assign claim_head   = head_ptr + 10'd1;
  assign claim_offset = offset_next;

  // Write copy past the head. No row is claimed from the cycle in which the
  // copy shows the pass, so that none lands in rows a commit has counted.
  assign lead   = head_ptr - buf_own_copy;
  assign passed = lead[9] || behind;

  // Space check, pipelined two cycles behind the head. A claim two cycles
  // back is not yet in the check, so the next claim needs room for two.
  always_ff @(posedge clk) begin
    copy_reg     <= buf_copy;
    behind       <= lead[9];
    base_reg     <= buf_base;
    size_reg     <= buf_size;
    used         <= head_ptr + 10'd1 - copy_reg;
    space_ok     <= (used <= size_reg);
    space_two_ok <= (used < size_reg);
    offset_next  <= ({1'b0, offset} + 10'd1 >= size_reg) ? 9'd0 : offset + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed_last   <= 1'b0;
      claimed_before <= 1'b0;
    end else begin
      claimed_last   <= claim;
      claimed_before <= claimed_last;
    end
  end

  // A claim waits one cycle for the next offset, and two after a new
  // tile's load or a move of the slice's head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= IDLE;
      settle <= 2'd0;
      count  <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (drop_row)
            count <= tile_end ? 5'd0 : count + 5'd1;
          else if (head_valid)
            state <= LOAD;
        end
        LOAD: begin
          state  <= RUN;
          settle <= 2'd2;
        end
        default: begin
          if (write_row || drop_row)
            count <= tile_end ? 5'd0 : count + 5'd1;
          if (claim) begin
            settle <= 2'd1;
          end else if (reload) begin
            state <= bad_buf ? IDLE : LOAD;
          end else if (head_moved) begin
            settle <= 2'd2;
          end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end
        end
      endcase
    end
  end

  // Places owed for dropped rows. A tile dropped whole in IDLE names no
  // buffer, so it owes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skips <= 5'd0;
      owed  <= 1'b0;
    end else begin
      if ((state == IDLE) && drop_row && tile_end)
        skips <= 5'd0;
      else if (drop_row && !skip_row)
        skips <= skips + 5'd1;
      else if (skip_row && !drop_row)
        skips <= skips - 5'd1;
      if ((state == RUN) && drop_row && tile_end)
        owed <= 1'b1;
      else if (owed_commit)
        owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == RUN) && drop_row && tile_end) begin
      owed_buf  <= tile_buf;
      owed_rows <= count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) || reload)
      tile_buf <= head_buf;
  end

  // Head and offset follow the slice's between claims
  always_ff @(posedge clk) begin
    if (claim) begin
      head_ptr <= claim_head;
      offset   <= offset_next;
    end else begin
      head_ptr <= buf_head;
      offset   <= buf_offset;
    end
  end

  // ----------------------------------------------------------------------
  // Write slots, one claimed row for each bank
  // ----------------------------------------------------------------------

  // Consecutive rows alternate banks, so the arbiter can write whichever of
  // the next two rows finds its bank free. The tile's last row waits for the
  // older row in the other slot, so the commit follows the whole tile.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_remain[b] = slot_valid[b] && !wr_grant[b];
      wr_valid[b]    = slot_valid[b] &&
                       !(slot_commit[b] && slot_valid[1-b] && (slot_older == !b[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_older <= 1'b0;
      wr_urgent  <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++)
        slot_valid[b] <= slot_remain[b] || (write_row && (row_bank == b[0]));
      if (write_row && slot_remain[!row_bank])
        slot_older <= !row_bank;
      // A row takes free slots in its first cycle and is urgent after it
      wr_urgent <= |slot_remain;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_row && (row_bank == b[0])) begin
        wr_addr[b]     <= row_address[8:1];
        wr_data[b]     <= head_data;
        slot_commit[b] <= tile_end;
        slot_buf[b]    <= tile_buf;
        slot_rows[b]   <= count + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Commit once the tile's last row is in the bank
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      fill_error   <= 1'b0;
    end else begin
      commit_valid <= |(wr_grant & slot_commit) || owed_commit;
      fill_error   <= drop_row ||
                      (write_row && ((head_buf != tile_buf) || ((count == 5'd15) && !head_last)));
    end
  end

  always_ff @(posedge clk) begin
    if (wr_grant[0] && slot_commit[0]) begin
      commit_buf  <= slot_buf[0];
      commit_rows <= slot_rows[0];
    end else if (wr_grant[1] && slot_commit[1]) begin
      commit_buf  <= slot_buf[1];
      commit_rows <= slot_rows[1];
    end else if (owed_commit) begin
      commit_buf  <= owed_buf;
      commit_rows <= owed_rows;
    end
  end

endmodule

// List builder: bins one tile row into a half of the bin lists, eight tile columns per pass.
module mvc_binner_build (
  input  logic              clk,
  input  logic              rst_n,

  // FRAME AND HALVES
  input  logic              frame_start,
  input  logic [7:0]        prim_count,
  input  logic              release_valid,
  input  logic              release_half,
  output logic [1:0][3:0]   groups_built,
  output logic [1:0][119:0] tile_empty,

  // CONFIGURATION WRITES
  input  logic              cfg_prim_we,
  input  logic [8:0]        cfg_prim_addr,

  // PRIMITIVE STORE PORT 1
  output logic              prim_p1_en,
  output logic [8:0]        prim_p1_addr,
  // Word 0 bits 31:28 (type and zero) play no part in binning.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       prim_p1_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // BIN LISTS PORT 0
  output logic              bin_p0_en,
  output logic              bin_p0_we,
  output logic [9:0]        bin_p0_addr,
  output logic [7:0]        bin_p0_wdata,

  // STATUS
  output logic              flag_tile_overflow,
  output logic              flag_row_overflow
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    COUNT,
    PREFIX,
    WRITE,
    CLOSE
  } phase_t;

  localparam logic [6:0] LAST_ROW = 7'd67;
  localparam logic [3:0] LAST_GROUP = 4'd14;

  phase_t          phase;
  logic [6:0]      row;
  logic [3:0]      group;
  logic [7:0]      descriptors;       // descriptors in use this frame
  logic [7:0]      read_index;
  logic [2:0]      in_flight;         // reads between issue and the mask stage
  logic [9:0]      row_fill;          // list entries placed in the row
  logic [2:0]      prefix_column;
  logic            group_has_entries;
  logic [1:0]      half_free;
  logic [7:0][4:0] column_count;      // count pass: hits, saturating at 17; write pass: entries left
  logic [7:0][8:0] column_pointer;

  // READ PIPELINE
  logic            latched_valid;
  logic            beside_valid;
  logic            word_valid;
  logic [6:0]      latched_index;
  logic [6:0]      beside_index;
  logic [6:0]      word_index;
  logic [27:0]     word;

  // MASK STAGE
  logic            hit_valid;
  logic [7:0]      hit_mask;
  logic [6:0]      hit_index;

  // WRITE QUEUE
  logic [3:0][6:0] queue_index;
  logic [3:0][7:0] queue_mask;
  logic [1:0]      queue_read;
  logic [1:0]      queue_write;
  logic [2:0]      queue_count;

  // READ ISSUE
  logic [7:0] column_open;            // the column still takes entries in the write pass
  logic [8:0] read_address;
  logic       read_clash;
  logic       read_room;
  logic       read_go;
  logic       reads_done;

  assign read_address = {read_index[6:0], 2'b00};
  assign read_clash = cfg_prim_we && cfg_prim_addr == read_address;
  assign read_room = ({1'b0, in_flight} + {1'b0, queue_count}) < 4'd4;
  assign reads_done = read_index == descriptors;
  assign read_go = !reads_done && !read_clash && (phase == COUNT || (phase == WRITE && read_room && column_open != 8'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_p1_en <= 1'b0;
      latched_valid <= 1'b0;
      beside_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      prim_p1_en <= read_go;
      latched_valid <= prim_p1_en;
      beside_valid <= latched_valid;
      word_valid <= beside_valid;
    end
  end

  always_ff @(posedge clk) begin
    prim_p1_addr <= read_address;
    latched_index <= prim_p1_addr[8:2];
    beside_index <= latched_index;
    word_index <= beside_index;
    word <= prim_p1_rdata[27:0];
  end

  // TILE BOX AGAINST ROW AND GROUP
  logic [6:0] box_x0;
  logic [6:0] box_x1;
  logic [6:0] box_y0;
  logic [6:0] box_y1;
  logic       row_hit;
  logic       x0_before;
  logic       x0_inside;
  logic       x1_after;
  logic       x1_inside;
  logic [7:0] column_hit;

  assign box_x0 = word[6:0];
  assign box_x1 = word[13:7];
  assign box_y0 = word[20:14];
  assign box_y1 = word[27:21];
  assign row_hit = box_y0 <= row && row <= box_y1;
  assign x0_before = box_x0[6:3] < group;
  assign x0_inside = box_x0[6:3] == group;
  assign x1_after = box_x1[6:3] > group;
  assign x1_inside = box_x1[6:3] == group;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      column_hit[j] = row_hit
                      && (x0_before || (x0_inside && box_x0[2:0] <= 3'(j)))
                      && (x1_after || (x1_inside && box_x1[2:0] >= 3'(j)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_mask <= column_hit;
    hit_index <= word_index;
  end

  // PREFIX STEP
  // Each column takes two cycles, so that the clamp to the row's 512 entries and the running fill
  // are not chained behind the count multiplexer.
  logic       prefix_second;
  logic [4:0] prefix_keep;
  logic       prefix_over;
  logic [9:0] row_space;
  logic [4:0] prefix_kept;
  logic [4:0] column_total;

  assign column_total = column_count[prefix_column];

  always_ff @(posedge clk) begin
    prefix_over <= column_total > 5'd16;
    prefix_keep <= column_total > 5'd16 ? 5'd16 : column_total;
  end

  assign prefix_kept = row_space[9:5] == 5'd0 && row_space[4:0] < prefix_keep ? row_space[4:0] : prefix_keep;

  // LIST WRITER
  logic       writer_valid;
  logic [7:0] writer_mask;
  logic [6:0] writer_index;
  logic [7:0] writer_lowest;
  logic [7:0] column_last;
  logic [8:0] writer_pointer;
  logic       writer_go;
  logic       writer_last;
  logic       writer_done;
  logic       writer_load;
  logic       queue_push;

  always_comb begin
    writer_lowest = 8'd0;
    for (int j = 7; j >= 0; j--) begin
      if (writer_mask[j]) begin
        writer_lowest = 8'd1 << j;
      end
    end
  end

  always_comb begin
    writer_pointer = 9'd0;
    for (int j = 0; j < 8; j++) begin
      column_open[j] = column_count[j] != 5'd0;
      column_last[j] = column_count[j] == 5'd1;
      writer_pointer = writer_pointer | ({9{writer_lowest[j]}} & column_pointer[j]);
    end
  end

  assign writer_go = writer_valid && (writer_lowest & column_open) != 8'd0;
  assign writer_last = (writer_lowest & column_last) != 8'd0;
  assign writer_done = writer_valid && writer_mask == writer_lowest;
  assign writer_load = (!writer_valid || writer_done) && queue_count != 3'd0;
  // Columns that are full drop out of the mask, so the writer spends no cycle on them.
  assign queue_push = phase == WRITE && hit_valid && (hit_mask & column_open) != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_p0_en <= 1'b0;
      bin_p0_we <= 1'b0;
      writer_valid <= 1'b0;
    end else begin
      bin_p0_en <= writer_go;
      bin_p0_we <= writer_go;
      if (writer_load) begin
        writer_valid <= 1'b1;
      end else if (writer_done) begin
        writer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_p0_addr <= {row[0], writer_pointer};
    bin_p0_wdata <= {writer_last, writer_index};
    if (writer_load) begin
      writer_mask <= queue_mask[queue_read];
      writer_index <= queue_index[queue_read];
    end else if (writer_valid) begin
      writer_mask <= writer_mask & ~writer_lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (writer_load) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, writer_load};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_index[queue_write] <= hit_index;
      queue_mask[queue_write] <= hit_mask & column_open;
    end
  end

  // COLUMN COUNTERS
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (phase == START || phase == CLOSE) begin
        column_count[j] <= 5'd0;
      end else if (phase == COUNT && hit_valid && hit_mask[j] && column_count[j] != 5'd17) begin
        column_count[j] <= column_count[j] + 5'd1;
      end else if (phase == PREFIX && prefix_second && prefix_column == 3'(j)) begin
        column_count[j] <= prefix_kept;
        column_pointer[j] <= row_fill[8:0];
      end else if (writer_go && writer_lowest[j]) begin
        column_count[j] <= column_count[j] - 5'd1;
        column_pointer[j] <= column_pointer[j] + 9'd1;
      end
    end
  end

  // EMPTY RECORD
  logic [6:0] prefix_tile;

  assign prefix_tile = {group, prefix_column};

  always_ff @(posedge clk) begin
    if (phase == PREFIX && prefix_second) begin
      tile_empty[row[0]][prefix_tile] <= prefix_kept == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_tile_overflow <= 1'b0;
      flag_row_overflow <= 1'b0;
    end else begin
      flag_tile_overflow <= phase == PREFIX && prefix_second && prefix_over;
      flag_row_overflow <= phase == PREFIX && prefix_second && prefix_kept != prefix_keep;
    end
  end

  // READ COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + {2'd0, read_go} - {2'd0, hit_valid};
    end
  end

  // PHASES
  logic pass_done;

  assign pass_done = (reads_done || phase == WRITE && column_open == 8'd0) && in_flight == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      row <= 7'd0;
      group <= 4'd0;
      descriptors <= 8'd0;
      read_index <= 8'd0;
      row_fill <= 10'd0;
      row_space <= 10'd512;
      prefix_column <= 3'd0;
      prefix_second <= 1'b0;
      group_has_entries <= 1'b0;
      half_free <= 2'b11;
      groups_built <= '0;
    end else if (frame_start) begin
      phase <= START;
      row <= 7'd0;
      descriptors <= prim_count;
      half_free <= 2'b11;
      groups_built <= '0;
    end else begin
      if (read_go) begin
        read_index <= read_index + 8'd1;
      end

      if (release_valid) begin
        half_free[release_half] <= 1'b1;
        groups_built[release_half] <= 4'd0;
      end

      case (phase)
        START: begin
          if (half_free[row[0]]) begin
            half_free[row[0]] <= 1'b0;
            groups_built[row[0]] <= 4'd0;
            group <= 4'd0;
            row_fill <= 10'd0;
            row_space <= 10'd512;
            read_index <= 8'd0;
            phase <= COUNT;
          end
        end

        COUNT: begin
          if (pass_done) begin
            prefix_column <= 3'd0;
            prefix_second <= 1'b0;
            group_has_entries <= 1'b0;
            phase <= PREFIX;
          end
        end

        PREFIX: begin
          prefix_second <= !prefix_second;
          if (prefix_second) begin
            prefix_column <= prefix_column + 3'd1;
            row_fill <= row_fill + {5'd0, prefix_kept};
            row_space <= row_space - {5'd0, prefix_kept};
            if (prefix_kept != 5'd0) begin
              group_has_entries <= 1'b1;
            end
            if (prefix_column == 3'd7) begin
              read_index <= 8'd0;
              if (group_has_entries || prefix_kept != 5'd0) begin
                phase <= WRITE;
              end else begin
                phase <= CLOSE;
              end
            end
          end
        end

        WRITE: begin
          if (pass_done && queue_count == 3'd0 && !writer_valid) begin
            phase <= CLOSE;
          end
        end

        CLOSE: begin
          groups_built[row[0]] <= group + 4'd1;
          read_index <= 8'd0;
          if (group != LAST_GROUP) begin
            group <= group + 4'd1;
            phase <= COUNT;
          end else if (row != LAST_ROW) begin
            row <= row + 7'd1;
            phase <= START;
          end else begin
            phase <= IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule

// ----------------------------------------------------------------------
// idx_unpacker.sv    north port and index beat routing
// ----------------------------------------------------------------------

module idx_unpacker #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,

  input  logic [255:0]          s_idx_tdata,
  input  logic [8:0]            s_idx_tuser,
  input  logic                  s_idx_tvalid,
  input  logic                  s_idx_tlast,
  output logic                  s_idx_tready,

  input  logic                  matrix_start,
  input  logic [15:0]           rows,
  input  logic [6:0]            last_beat,
  input  logic [1:0]            half_full,
  output logic                  group_written,
  output logic                  group_written_half,
  output logic                  reload_pending,
  input  logic                  reload_done,
  output logic                  err_idx_last,

  output logic                  tbl_wr_en,
  output logic [7:0]            tbl_wr_addr,
  output logic [255:0]          tbl_wr_data,

  output logic [LANES-1:0]      wr_en,
  output logic [1:0]            wr_half,
  output logic [1:0][7:0]       wr_addr,
  output logic [1:0][127:0]     wr_data
);

  // ====================================================================
  // North port registers
  // ====================================================================

  logic [255:0] port_data;
  logic [8:0]   port_user;
  logic         port_last;
  logic         port_valid;
  logic         ready_seen;
  logic         port_beat;
  logic         port_index;

  always_ff @(posedge clk) begin
    port_data  <= s_idx_tdata;
    port_user  <= s_idx_tuser;
    port_last  <= s_idx_tlast;
    port_valid <= s_idx_tvalid;
    ready_seen <= s_idx_tready;
  end

  assign port_beat  = port_valid & ready_seen;
  assign port_index = port_beat & ~port_user[8];

  // ====================================================================
  // Place of the arriving index beat
  // ====================================================================

  // Index beats are placed in the matrix as they arrive, so the port
  // knows how many it may still take.
  typedef struct packed {
    logic       table_beat;
    logic [7:0] table_addr;
    logic [3:0] lane;
    logic [6:0] beat;
    logic       half;
    logic       first;
    logic       group_end;
  } beat_tag_t;

  logic        index_open;
  logic [15:0] rows_left;
  logic [3:0]  last_lane;
  logic        last_group;
  logic [3:0]  lane_index;
  logic [6:0]  beat_index;
  logic        half;
  logic        group_end;
  logic        matrix_end;
  beat_tag_t   port_tag;

  assign group_end  = (lane_index == last_lane) & (beat_index == last_beat);
  assign matrix_end = group_end & last_group;

  assign port_tag.table_beat = port_user[8];
  assign port_tag.table_addr = port_user[7:0];
  assign port_tag.lane       = lane_index;
  assign port_tag.beat       = beat_index;
  assign port_tag.half       = half;
  assign port_tag.first      = (lane_index == 4'd0) & (beat_index == 7'd0);
  assign port_tag.group_end  = group_end;

  // The rows and shape of the following group are worked out ahead from
  // the rows left, because a group end must switch to them at once. A full
  // group lasts at least four beats, which covers the two cycles of lag.
  logic [15:0] follow_rows;
  logic [3:0]  follow_last_lane;
  logic        follow_last_group;

  always_ff @(posedge clk) begin
    follow_rows       <= rows_left - 16'(LANES);
    follow_last_group <= follow_rows <= 16'(LANES);
    if (follow_rows >= 16'(LANES)) begin
      follow_last_lane <= 4'(LANES - 1);
    end else begin
      follow_last_lane <= follow_rows[3:0] - 4'd1;
    end
  end

  // shape of the current group
  always_ff @(posedge clk) begin
    if (matrix_start) begin
      rows_left  <= rows;
      last_group <= rows <= 16'(LANES);
      if (rows >= 16'(LANES)) begin
        last_lane <= 4'(LANES - 1);
      end else begin
        last_lane <= rows[3:0] - 4'd1;
      end
    end else if (port_index & group_end) begin
      rows_left  <= follow_rows;
      last_group <= follow_last_group;
      last_lane  <= follow_last_lane;
    end
  end

  // lane and beat counters
  always_ff @(posedge clk) begin
    if (rst) begin
      index_open   <= 1'b0;
      lane_index   <= 4'd0;
      beat_index   <= 7'd0;
      half         <= 1'b0;
      err_idx_last <= 1'b0;
    end else begin
      err_idx_last <= port_index & (port_last != matrix_end);
      if (matrix_start) begin
        index_open <= 1'b1;
        lane_index <= 4'd0;
        beat_index <= 7'd0;
        half       <= 1'b0;
      end else if (port_index) begin
        if (lane_index == last_lane) begin
          lane_index <= 4'd0;
          beat_index <= group_end ? 7'd0 : beat_index + 7'd1;
        end else begin
          lane_index <= lane_index + 4'd1;
        end
        if (group_end) begin
          half <= ~half;
        end
        if (matrix_end) begin
          index_open <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Skid buffer
  // ====================================================================

  logic [255:0] skid_data [2];
  beat_tag_t    skid_tag [2];
  logic         skid_wr_ptr;
  logic         skid_rd_ptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         head_valid;
  logic [255:0] head_data;
  beat_tag_t    head_tag;
  logic         pop;

  // A beat enters at the write pointer even when it leaves in the same
  // cycle, so the entry write does not wait for the pop decision.
  always_ff @(posedge clk) begin
    if (port_beat) begin
      skid_data[skid_wr_ptr] <= port_data;
      skid_tag[skid_wr_ptr]  <= port_tag;
    end
  end

  // head of the buffer
  assign head_valid = (skid_count != 2'd0) | port_beat;
  assign head_data  = (skid_count != 2'd0) ? skid_data[skid_rd_ptr] : port_data;
  assign head_tag   = (skid_count != 2'd0) ? skid_tag[skid_rd_ptr] : port_tag;

  // pointers and count
  assign skid_count_next = skid_count + {1'b0, port_beat} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
      skid_count  <= 2'd0;
    end else begin
      skid_wr_ptr <= skid_wr_ptr ^ port_beat;
      skid_rd_ptr <= skid_rd_ptr ^ pop;
      skid_count  <= skid_count_next;
    end
  end

  // ====================================================================
  // Port ready
  // ====================================================================

  // Ready counts the beat that may be taken at this edge as arrived, so
  // two entries always hold what is in flight.
  logic room;

  assign room = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~s_idx_tready);

  // Ready is registered, so it is set before the beat is seen. It is set
  // ahead only while the matrix has three index beats left, the most that
  // can arrive before the port sees them. Otherwise a beat is first held
  // in the port register and taken only if it is a table beat or the
  // matrix is open.
  logic [6:0] rounds_left;
  logic       three_left;
  logic       held;
  logic       fits;

  assign rounds_left = last_beat - beat_index;

  always_comb begin
    if (last_group) begin
      three_left = (rounds_left >= 7'd2) | ((rounds_left == 7'd1) & (last_lane != 4'd0))
                     | ((rounds_left == 7'd0) & ({1'b0, last_lane} >= {1'b0, lane_index} + 5'd2));
    end else begin
      three_left = ~follow_last_group | ~group_end;
    end
  end

  assign held = port_valid & ~ready_seen & ~s_idx_tready;
  assign fits = port_user[8] | index_open;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_idx_tready <= 1'b0;
    end else begin
      s_idx_tready <= room & ((index_open & three_left) | (held & fits));
    end
  end

  // ====================================================================
  // Stream order
  // ====================================================================

  // A table beat waits for a pending reload, and the first index beat of
  // a group waits until the previous reload is done.
  logic        channel;
  logic [1:0]  channel_busy;
  logic        take_table;
  logic        take_index;

  assign channel    = head_tag.lane[0];
  assign take_table = head_valid & head_tag.table_beat & ~reload_pending;
  assign take_index = head_valid & ~head_tag.table_beat & ~half_full[head_tag.half]
                    & ~channel_busy[channel] & ~(head_tag.first & reload_pending);
  assign pop        = take_table | take_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending <= 1'b0;
    end else if (take_index & head_tag.first) begin
      reload_pending <= 1'b1;
    end else if (reload_done) begin
      reload_pending <= 1'b0;
    end
  end

  // ====================================================================
  // Table writes
  // ====================================================================

  assign tbl_wr_en   = take_table;
  assign tbl_wr_addr = head_tag.table_addr;
  assign tbl_wr_data = head_data;

  // ====================================================================
  // Lane write channels
  // ====================================================================

  // Channel 0 serves the even lanes and channel 1 the odd lanes. A beat
  // goes out as two word pairs, the upper one from the hold register in
  // the second cycle.
  logic [1:0][127:0] hold_data;
  logic [1:0]        channel_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_busy       <= 2'b00;
      group_written      <= 1'b0;
      group_written_half <= 1'b0;
    end else begin
      group_written      <= |(channel_busy & channel_end);
      group_written_half <= (channel_busy[0] & channel_end[0]) ? wr_half[0] : wr_half[1];
      for (int c = 0; c < 2; c++) begin
        channel_busy[c] <= take_index & (channel == 1'(c));
      end
    end
  end

  // word pairs
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (take_index & (channel == 1'(c))) begin
        wr_half[c]     <= head_tag.half;
        wr_addr[c]     <= {head_tag.beat, 1'b0};
        wr_data[c]     <= head_data[127:0];
        hold_data[c]   <= head_data[255:128];
        channel_end[c] <= head_tag.group_end;
      end else if (channel_busy[c]) begin
        wr_addr[c] <= {wr_addr[c][7:1], 1'b1};
        wr_data[c] <= hold_data[c];
      end
    end
  end

  // lane write enables
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        wr_en[i] <= (take_index & (head_tag.lane == 4'(i))) | (channel_busy[i % 2] & wr_en[i]);
      end
    end
  end

endmodule

// chunks are fetched into two halves of one EBR, so the next chunk is read
// from the SDRAM while the current one is on the wire.
module capture_reader (
  input  logic        clk,
  input  logic        rst,

  // chunk requests
  input  logic        chunk_request_valid,
  output logic        chunk_request_ready,
  input  logic [1:0]  chunk_request_camera,
  input  logic [2:0]  chunk_request_slot,
  input  logic [15:0] chunk_request_window,
  input  logic [15:0] chunk_request_first,
  input  logic [4:0]  chunk_request_count,

  // slot manager
  output logic        take_req,
  output logic [1:0]  take_camera,
  output logic [2:0]  take_slot,
  output logic [15:0] take_window,
  input  logic        take_done,
  input  logic        take_ok,
  input  logic        held_ok,
  input  logic [17:0] take_size,
  input  logic        take_incomplete,

  // sdram reads
  output logic        read_req,
  output logic [22:0] read_addr,
  output logic [8:0]  read_length,
  output logic        read_starved,
  input  logic        read_grant,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // chunks to the transmitter
  output logic        chunk_pending,
  output logic [1:0]  chunk_camera,
  output logic [2:0]  chunk_slot,
  output logic [15:0] chunk_window,
  output logic [15:0] chunk_number,
  output logic [7:0]  chunk_status,
  output logic [7:0]  chunk_flags,
  output logic [10:0] chunk_length,
  input  logic [7:0]  chunk_word_addr,
  output logic [31:0] chunk_word,
  input  logic        chunk_done,
  output logic        chunk_sent
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_TAKE,
    S_PLAN,
    S_RUN
  } state_t;

  state_t      state;
  logic [16:0] request_last;
  logic [16:0] fetch_last;
  logic [16:0] next_fetch;
  logic [17:0] size_words;
  logic [16:0] last_chunk;
  // last_chunk - 1, so that the step's last-chunk flag compares next_fetch
  // with a register and not the sum next_fetch + 1 (that sum and compare
  // missed sys_clk on two seeds)
  logic [16:0] last_before;


  logic        flagged;
  logic        stop;
  logic        gone_due;
  logic [15:0] gone_number;

  assign chunk_request_ready = state == S_IDLE;
  assign take_req            = state == S_TAKE;
  assign chunk_camera        = take_camera;
  assign chunk_slot          = take_slot;
  assign chunk_window        = take_window;

  // the gone chunk is the one after the last fetched, or the first asked
  // when none was fetched, which is next_fetch by the time it is sent
  assign gone_number = next_fetch[15:0];

  // buffer halves
  logic [31:0] buffer [512];
  logic [1:0]  full;
  logic [1:0][15:0] half_number;
  logic [1:0][8:0]  half_words;
  logic        fetch_half;
  logic        present_half;
  logic        fetching;
  logic [8:0]  fetch_count;
  logic [8:0]  words_to_go;
  logic        final_word;
  logic [17:0] fetch_offset;
  logic        fetch_more;
  logic        fetch_is_last;
  logic [8:0]  last_length;

  // the read return is registered beside the reader, because the flag
  // leaves a register at the SDRAM pins and reaches the fetch counters
  logic        return_valid;
  logic [31:0] return_data;

  always_ff @(posedge clk) begin
    return_valid <= rd_valid && !rst;
    return_data  <= rd_data;
  end

  always_ff @(posedge clk)
    if (return_valid && fetching)
      buffer[{fetch_half, fetch_count[7:0]}] <= return_data;

  // the transmitter takes a word four cycles after addressing it, so the
  // block ram output is registered once more before it crosses the device
  logic [31:0] buffer_word;

  always_ff @(posedge clk) begin
    buffer_word <= buffer[{present_half, chunk_word_addr}];
    chunk_word  <= buffer_word;
  end

  assign fetch_offset = {next_fetch[9:0], 8'h00};

  // with neither half full the wire waits for this fetch
  always_ff @(posedge clk)
    read_starved <= state == S_RUN && full == '0 && !rst;

  logic [6:0] slot_index;

  assign slot_index = {1'b0, take_camera, take_slot, 1'b0} + 7'({take_camera, take_slot});
  assign read_addr  = {slot_index, 16'h0000} + 23'(fetch_offset);

  always_ff @(posedge clk)
    chunk_sent <= chunk_done && chunk_pending && state == S_RUN && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= S_IDLE;
      chunk_pending <= 1'b0;
      read_req      <= 1'b0;
      fetching      <= 1'b0;
      full          <= '0;
    end else begin
      case (state)
        S_IDLE:
          if (chunk_request_valid) begin
            take_camera  <= chunk_request_camera;
            take_slot    <= chunk_request_slot;
            take_window  <= chunk_request_window;
            next_fetch   <= 17'(chunk_request_first);
            request_last <= 17'(chunk_request_first) + 17'(chunk_request_count) - 17'd1;
            fetch_half   <= 1'b0;
            present_half <= 1'b0;
            full         <= '0;
            stop         <= 1'b0;
            state        <= S_TAKE;
          end

        // the slot manager answers when its engine has applied the take
        S_TAKE:
          if (take_done && take_ok) begin
            size_words <= take_size;
            last_chunk <= 17'((take_size - 18'd1) >> 8);
            flagged    <= take_incomplete;
            state      <= S_PLAN;
          end else if (take_done) begin
            fetch_more  <= 1'b0;
            gone_due    <= 1'b1;
            fetch_last  <= '0;
            stop        <= 1'b1;
            state       <= S_RUN;
          end

        // chunks first to min(last asked, last of the window), then a gone
        // chunk if the request runs past the window
        // whether a chunk is left to fetch, and whether it is the window's
        // last, are kept as flags that step with each fetch
        S_PLAN: begin
          fetch_last    <= request_last < last_chunk ? request_last : last_chunk;
          fetch_more    <= next_fetch <= request_last && next_fetch <= last_chunk;
          fetch_is_last <= next_fetch == last_chunk;
          last_before   <= last_chunk - 17'd1;
          last_length   <= 9'(8'(size_words - 18'd1)) + 9'd1;
          gone_due    <= request_last > last_chunk || size_words == '0;
          stop        <= size_words == '0;
          state <= S_RUN;
        end

        S_RUN: begin
          // fetch
          if (!fetching && !read_req && !stop && fetch_more && !full[fetch_half]) begin
            read_req    <= 1'b1;
            read_length <= fetch_is_last ? last_length : 9'd256;
          end
          // the last word of a fetch is known a word ahead, from a count of
          // the words to go, so that the return flag only enables the step
          if (read_grant) begin
            read_req    <= 1'b0;
            fetching    <= 1'b1;
            fetch_count <= '0;
            words_to_go <= read_length - 9'd1;
            final_word  <= read_length == 9'd1;
          end
          if (fetching && return_valid) begin
            fetch_count <= fetch_count + 9'd1;
            words_to_go <= words_to_go - 9'd1;
            final_word  <= words_to_go == 9'd1;
            if (final_word) begin
              fetching                 <= 1'b0;
              full[fetch_half]         <= 1'b1;
              half_number[fetch_half]  <= next_fetch[15:0];
              half_words[fetch_half]   <= read_length;
              fetch_half               <= !fetch_half;
              next_fetch               <= next_fetch + 17'd1;
              fetch_more               <= next_fetch < fetch_last;
              fetch_is_last            <= next_fetch == last_before;
            end
          end

          // present
          if (!chunk_pending) begin
            if (!stop && full[present_half]) begin
              chunk_pending <= 1'b1;
              chunk_number  <= half_number[present_half];
              chunk_flags   <= {7'd0, flagged};
              if (held_ok) begin
                chunk_status <= 8'd0;
                chunk_length <= {half_words[present_half], 2'b00};
              end else begin
                chunk_status <= 8'd1;
                chunk_length <= '0;
                stop         <= 1'b1;
                gone_due     <= 1'b0;
              end
            end else if ((stop || !fetch_more) && !fetching && !read_req) begin
              if (gone_due) begin
                chunk_pending <= 1'b1;
                chunk_number  <= gone_number;
                chunk_status  <= 8'd1;
                chunk_flags   <= '0;
                chunk_length  <= '0;
                gone_due      <= 1'b0;
                stop          <= 1'b1;
              end else begin
                state <= S_IDLE;
              end
            end
          end

          if (chunk_done && chunk_pending) begin
            chunk_pending <= 1'b0;
            if (chunk_status == 8'd0) begin
              full[present_half] <= 1'b0;
              present_half       <= !present_half;
            end else begin
              full <= '0;
            end
          end
        end

        default:
          state <= S_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // the stepped last-chunk flag and last_before follow next_fetch and last_chunk
  always @(posedge clk)
    if (!rst && state == S_RUN && !stop && !$isunknown(next_fetch) &&
        (fetch_is_last !== (next_fetch == last_chunk) || last_before !== last_chunk - 17'd1))
      $error("capture_reader: fetch_is_last or last_before out of step with next_fetch");

  // gone chunk number by the window's own rule, from the take and the plan
  logic [15:0] gone_expected;
  logic        gone_armed;

  initial gone_armed = 1'b0;

  always @(posedge clk) begin
    gone_armed <= gone_armed || rst;
    if (state == S_TAKE && take_done)
      gone_expected <= next_fetch[15:0];
    if (state == S_PLAN && size_words != '0)
      gone_expected <= next_fetch > last_chunk ? next_fetch[15:0] : last_chunk[15:0] + 16'd1;
    if (gone_armed && !rst && state == S_RUN && !chunk_pending && !(!stop && full[present_half])
        && (stop || !fetch_more) && !fetching && !read_req && gone_due
        && gone_number !== gone_expected)
      $error("capture_reader: gone chunk %0d is not the window's %0d", gone_number, gone_expected);
  end
`endif

endmodule

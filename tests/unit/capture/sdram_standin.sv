// behavioural stand-in for sdram_ctrl at its user port: the memory is an
// array, commands take a fixed overhead, write words may be taken with
// gaps, and read words return in order after a delay, also with gaps.
module sdram_ctrl #(
  parameter int INIT_CYCLES      = 25_000,
  parameter int REFRESH_INTERVAL = 700,
  parameter int READ_DELAY       = 7
) (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        rd_rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [22:0] cmd_addr,
  input  logic [8:0]  cmd_length,

  output logic        wr_take,
  input  logic [31:0] wr_data,

  output logic        rd_valid,
  output logic [31:0] rd_data,

  output logic        init_done,

  output wire         sdram_cke,
  output wire         sdram_cs_n,
  output wire         sdram_ras_n,
  output wire         sdram_cas_n,
  output wire         sdram_we_n,
  output wire  [1:0]  sdram_ba,
  output wire  [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output wire  [3:0]  sdram_dqm
);

  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dq    = 'z;
  assign sdram_dqm   = 4'hF;

  bit [31:0] memory [1 << 23];

  int unsigned gaps;
  int unsigned corrupt;
  int unsigned written;
  initial begin
    if (!$value$plusargs("sdram_gaps=%d", gaps))
      gaps = 1;
    if (!$value$plusargs("sdram_corrupt=%d", corrupt))
      corrupt = 0;
  end

  int          wait_count;
  int          init_count;
  logic        busy;
  logic        writing;
  logic [22:0] address;
  logic [8:0]  left;
  int          refresh_count;

  logic [63:0] read_queue [$];
  longint      now;

  assign cmd_ready = init_done && !busy && !sys_rst && refresh_count < REFRESH_INTERVAL;
  assign wr_take   = busy && writing && wait_count == 0 && left != 0 && !sys_rst;

  always_ff @(posedge sys_clk) begin
    now <= now + 1;
    if (sys_rst) begin
      init_done     <= 1'b0;
      init_count    <= 0;
      busy          <= 1'b0;
      rd_valid      <= 1'b0;
      refresh_count <= 0;
      read_queue.delete();
    end else begin
      if (init_count < INIT_CYCLES)
        init_count <= init_count + 1;
      else
        init_done <= 1'b1;

      // refresh steals ten cycles now and then
      if (!busy && refresh_count >= REFRESH_INTERVAL)
        refresh_count <= refresh_count >= REFRESH_INTERVAL + 10 ? 0 : refresh_count + 1;
      else
        refresh_count <= refresh_count + 1;

      if (cmd_valid && cmd_ready) begin
        busy       <= 1'b1;
        writing    <= cmd_write;
        address    <= cmd_addr;
        left       <= cmd_length;
        wait_count <= 3;
        if (cmd_addr[8:0] + cmd_length > 512 || cmd_length == 0 || cmd_length > 256)
          $error("sdram stand-in: burst of %0d words at %h crosses a row", cmd_length, cmd_addr);
      end else if (busy) begin
        if (wait_count != 0) begin
          wait_count <= wait_count - 1;
        end else if (left != 0) begin
          if (writing) begin
            memory[address] <= corrupt != 0 && written % corrupt == corrupt - 1 ? wr_data ^ 32'h0100_0000 : wr_data;
            written <= written + 1;
          end
          else
            read_queue.push_back({32'(now + READ_DELAY), memory[address]});
          address <= address + 23'd1;
          left    <= left - 9'd1;
          if (gaps != 0 && $urandom_range(0, 15) == 0)
            wait_count <= $urandom_range(1, 3);
        end else begin
          busy       <= 1'b0;
          wait_count <= 0;
        end
      end

      rd_valid <= 1'b0;
      if (read_queue.size() != 0 && read_queue[0][63:32] <= 32'(now)
          && !(gaps != 0 && $urandom_range(0, 7) == 0)) begin
        rd_valid <= 1'b1;
        rd_data  <= read_queue[0][31:0];
        void'(read_queue.pop_front());
      end
    end
  end

  function automatic logic [31:0] peek(input logic [22:0] word_address);
    return memory[word_address];
  endfunction

endmodule

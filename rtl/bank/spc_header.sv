// Header store
module spc_header
  import spc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  read_valid,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output header_t               read_header,

  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  header_t               write_header
);

  localparam int WAITING = 3;
  localparam int SRAMS = 2;

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    header_t               header;
  } waiting_t;

  logic [WAITING-1:0] wait_valid;
  waiting_t wait_slot [WAITING];

  logic [SRAMS-1:0] read_sram;
  logic [SRAMS-1:0] arrive_sram;
  logic [WAITING-1:0] drain;
  logic [SRAMS-1:0] sram_ce;
  logic [SRAMS-1:0] sram_we;
  logic [7:0] sram_addr [SRAMS];
  header_t sram_wd [SRAMS];
  header_t sram_rd [SRAMS];
  logic [SRAMS-1:0] arrive_direct;
  logic arrive_queued;

  logic [WAITING-1:0] keep;
  logic [WAITING-1:0] next_valid;
  waiting_t next_slot [WAITING];

  logic forward_hit;
  header_t forward_header;
  logic forward_hit_q;
  header_t forward_header_q;
  logic read_select_q;

  // decode the SRAM of each access
  for (genvar s = 0; s < SRAMS; s++) begin : g_decode
    assign read_sram[s] = read_valid && read_entry[ENTRY_BITS-1] == 1'(s);
    assign arrive_sram[s] = write_valid && write_entry[ENTRY_BITS-1] == 1'(s);
  end

  // drain the oldest waiting header of each SRAM that no fill reads
  always_comb begin
    logic [SRAMS-1:0] taken;
    taken = '0;
    drain = '0;
    for (int w = 0; w < WAITING; w++) begin
      for (int s = 0; s < SRAMS; s++) begin
        if (wait_valid[w] && wait_slot[w].entry[ENTRY_BITS-1] == 1'(s) && !read_sram[s] && !taken[s]) begin
          drain[w] = 1'b1;
          taken[s] = 1'b1;
        end
      end
    end

    // write an arriving header straight through only when nothing older waits for its SRAM
    arrive_direct = '0;
    for (int s = 0; s < SRAMS; s++) begin
      arrive_direct[s] = arrive_sram[s] && !read_sram[s] && !taken[s];
    end
    arrive_queued = write_valid && !(|arrive_direct);
  end

  // drive each SRAM
  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      sram_we[s] = 1'b0;
      sram_addr[s] = read_entry[7:0];
      sram_wd[s] = write_header;
      if (arrive_direct[s]) begin
        sram_we[s] = 1'b1;
        sram_addr[s] = write_entry[7:0];
      end
      for (int w = 0; w < WAITING; w++) begin
        if (drain[w] && wait_slot[w].entry[ENTRY_BITS-1] == 1'(s)) begin
          sram_we[s] = 1'b1;
          sram_addr[s] = wait_slot[w].entry[7:0];
          sram_wd[s] = wait_slot[w].header;
        end
      end
      sram_ce[s] = read_sram[s] | sram_we[s];
    end
  end

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    spc_sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (sram_ce[s]),
      .we_in   (sram_we[s]),
      .addr_in (sram_addr[s]),
      .wd_in   (sram_wd[s]),
      .rd_out  (sram_rd[s])
    );
  end

  // close the gaps left by drained headers and queue the arriving one last
  always_comb begin
    int fill;
    keep = wait_valid & ~drain;
    next_valid = '0;
    for (int w = 0; w < WAITING; w++) begin
      next_slot[w] = wait_slot[w];
    end
    fill = 0;
    for (int w = 0; w < WAITING; w++) begin
      if (keep[w]) begin
        next_valid[fill] = 1'b1;
        next_slot[fill] = wait_slot[w];
        fill = fill + 1;
      end
    end
    if (arrive_queued && fill < WAITING) begin
      next_valid[fill] = 1'b1;
      next_slot[fill].entry = write_entry;
      next_slot[fill].header = write_header;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      wait_valid <= '0;
    else
      wait_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAITING; w++) begin
      wait_slot[w] <= next_slot[w];
    end
  end

  // check that a fourth header never has to wait
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(arrive_queued && &keep))
        else $error("header buffer overflow");
    end
  end

  // forward the newest waiting header of the entry being read
  always_comb begin
    forward_hit = 1'b0;
    forward_header = wait_slot[0].header;
    for (int w = 0; w < WAITING; w++) begin
      if (wait_valid[w] && wait_slot[w].entry == read_entry) begin
        forward_hit = 1'b1;
        forward_header = wait_slot[w].header;
      end
    end
  end

  always_ff @(posedge clk) begin
    forward_hit_q <= forward_hit;
    forward_header_q <= forward_header;
    read_select_q <= read_entry[ENTRY_BITS-1];
  end

  assign read_header = forward_hit_q ? forward_header_q : sram_rd[read_select_q];

endmodule

module dint_asm_tb_pgm (
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmp_valid,
  output logic [5:0]   cmp_slot,
  output logic [5:0]   cmp_tag,
  output logic [119:0] cmp_map,
  input  logic         cmp_take,
  output logic         bq_valid,
  output logic [5:0]   bq_slot,
  output logic [5:0]   bq_tag,
  input  logic         bq_pop,
  input  logic         ret_valid,
  input  logic [63:0]  ret_pages,
  input  logic [4:0]   ret_entry
);

  typedef struct {
    logic [5:0]   slot;
    logic [5:0]   tag;
    logic [119:0] map;
    logic [63:0]  pages;
  } burst_t;

  burst_t      waiting [$];
  burst_t      queued [$];
  burst_t      flight [$];
  burst_t      offered;
  logic [63:0] free_map;
  int          errors;
  int          taken_cmp;
  int          taken_queue;
  int          retired;

  initial begin
    free_map    = '1;
    errors      = 0;
    taken_cmp   = 0;
    taken_queue = 0;
    retired     = 0;
    cmp_valid   = 1'b0;
    cmp_slot    = '0;
    cmp_tag     = '0;
    cmp_map     = '0;
    bq_valid    = 1'b0;
    bq_slot     = '0;
    bq_tag      = '0;
  end

  function automatic int free_count();
    return $countones(free_map);
  endfunction

  function automatic int backlog();
    return waiting.size() + queued.size() + (cmp_valid ? 1 : 0);
  endfunction

  // lowest free pages first, as the free map allocates them
  task automatic allocate(input int count, output logic [119:0] map, output logic [63:0] pages);
    int k;
    map   = '0;
    pages = '0;
    k     = 0;
    for (int p = 0; p < 64 && k < count; p++) begin
      if (free_map[p]) begin
        free_map[p] = 1'b0;
        pages[p]    = 1'b1;
        map[6*k+:6] = 6'(p);
        k++;
      end
    end
    if (k != count) begin
      $display("BENCH FAIL: allocation of %0d pages found %0d", count, k);
      errors++;
    end
  endtask

  task automatic complete(input logic [5:0] tag, input logic [119:0] map, input logic [63:0] pages);
    burst_t b;
    b.slot  = map[5:0];
    b.tag   = tag;
    b.map   = map;
    b.pages = pages;
    waiting.push_back(b);
  endtask

  always @(posedge clk) begin
    burst_t b;
    if (rst_n) begin
      if (ret_valid) begin
        if (flight.size() == 0) begin
          $display("BENCH FAIL: ret_valid with no burst in flight");
          errors++;
        end else begin
          b = flight.pop_front();
          if (ret_pages != b.pages || ret_entry != b.tag[4:0]) begin
            $display("BENCH FAIL: ret_pages %h entry %0d, expected %h entry %0d",
                     ret_pages, ret_entry, b.pages, b.tag[4:0]);
            errors++;
          end
          free_map = free_map | ret_pages;
          retired++;
        end
      end

      if (cmp_valid && cmp_take && bq_pop) begin
        $display("BENCH FAIL: cmp_take and bq_pop in one cycle");
        errors++;
      end
      if (cmp_valid) begin
        if (cmp_take) begin
          taken_cmp++;
        end else begin
          queued.push_back(offered);
        end
      end
      if (bq_pop) begin
        if (!bq_valid) begin
          $display("BENCH FAIL: bq_pop with an empty queue");
          errors++;
        end else begin
          void'(queued.pop_front());
          taken_queue++;
        end
      end

      // a completion is queued directly while an earlier burst waits in the queue
      cmp_valid <= 1'b0;
      if (waiting.size() != 0) begin
        b = waiting.pop_front();
        flight.push_back(b);
        if (queued.size() == 0) begin
          offered    = b;
          cmp_valid <= 1'b1;
          cmp_slot  <= b.slot;
          cmp_tag   <= b.tag;
          cmp_map   <= b.map;
        end else begin
          queued.push_back(b);
        end
      end
      bq_valid <= queued.size() != 0;
      if (queued.size() != 0) begin
        bq_slot <= queued[0].slot;
        bq_tag  <= queued[0].tag;
      end
    end
  end

endmodule

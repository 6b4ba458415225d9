// Corrected-out buffer of eight samples, the last of them the port register.
module out_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] result,
  input  logic        result_valid,
  input  logic [2:0]  in_flight,
  output logic [31:0] cor_tdata,
  output logic        cor_tvalid,
  input  logic        cor_tready,
  output logic        room,
  output logic        empty
);

  localparam int DEPTH = 8;          // samples, the port register included
  localparam int STORE = DEPTH - 1;

  // STORE
  // Entries are qualified by the count and have no reset.
  logic [STORE-1:0][31:0] store;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             count;
  logic                   pop;
  logic                   load;
  logic                   from_store;
  logic                   to_store;

  assign pop = cor_tvalid && cor_tready;
  assign load = !cor_tvalid || pop;
  assign from_store = load && count != 3'd0;
  assign to_store = result_valid && !(load && count == 3'd0);

  // The store is written only while the port register is held, so it has its own gate.
  logic store_clk;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (to_store),
    .test_enable (scan_en),
    .clk_out     (store_clk)
  );

  always_ff @(posedge store_clk)
    for (int i = 0; i < STORE; i++)
      if (tail == 3'(i))
        store[i] <= result;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
    end else begin
      if (from_store)
        head <= head == 3'(STORE - 1) ? 3'd0 : head + 3'd1;
      if (to_store)
        tail <= tail == 3'(STORE - 1) ? 3'd0 : tail + 3'd1;
      count <= count + 3'(to_store) - 3'(from_store);
    end

  // PORT REGISTER
  logic [31:0] head_entry;

  always_comb begin
    head_entry = store[0];
    for (int i = 1; i < STORE; i++)
      if (head == 3'(i))
        head_entry = store[i];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cor_tvalid <= 1'b0;
    else if (load)
      cor_tvalid <= from_store || result_valid;

  // The data register is clocked only on the edges that load a sample.
  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load && (from_store || result_valid)),
    .test_enable (scan_en),
    .clk_out     (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n)
    if (!rst_n)
      cor_tdata <= '0;
    else if (from_store)
      cor_tdata <= head_entry;
    else
      cor_tdata <= result;

  // ROOM
  // Room for one more sample after this edge, counting every sample in flight. A sample
  // accepted on this edge is left out, because the receive side takes none on the next.
  logic [3:0] committed;

  assign committed = 4'(cor_tvalid) + 4'(count) + 4'(result_valid) + 4'(in_flight);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      room <= 1'b1;
    else
      room <= committed - 4'(pop) < 4'(DEPTH);

  assign empty = !cor_tvalid && count == 3'd0 && !result_valid;

endmodule

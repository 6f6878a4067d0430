// Bank crossbar of the line pool, with the pool banks themselves.
module vsb_pool_xbar #(
  parameter int NUM_BANKS = 10
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [4:0]             req_valid,   // 0 to 3 write queues, 4 read engine
  input  logic [5*NUM_BANKS-1:0] req_bank,    // one-hot bank of each requester
  input  logic [39:0]            req_row,
  input  logic [255:0]           req_wdata,   // write queues only
  output logic [4:0]             req_grant,
  output logic [63:0]            rd_data      // word read in the previous cycle
);

  localparam int REQUESTERS = 5;
  localparam int READER = 4;

  logic [REQUESTERS-1:0] grant [NUM_BANKS];
  logic [63:0]           bank_rdata [NUM_BANKS];
  logic [NUM_BANKS-1:0]  read_sel;

  // BANKS

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank
    logic [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0] after_last;   // requesters behind the last grant
    logic [REQUESTERS-1:0] masked;
    logic [REQUESTERS-1:0] pick;
    logic                  ce;
    logic                  we;
    logic [7:0]            addr;
    logic [63:0]           wdata;

    always_comb begin
      for (int r = 0; r < REQUESTERS; r++) begin
        request[r] = req_valid[r] && req_bank[r*NUM_BANKS + i];
      end
    end

    // Round robin
    always_comb begin
      masked = request & after_last;
      if (masked != '0) begin
        pick = masked & (~masked + 1'b1);
      end else begin
        pick = request & (~request + 1'b1);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        after_last <= '0;
      end else if (pick != '0) begin
        after_last <= ~(pick | (pick - 1'b1));
      end
    end

    assign grant[i] = pick;

    // Bank pins
    always_comb begin
      ce = pick != '0;
      we = pick[READER-1:0] != '0;
      addr = '0;
      wdata = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        addr = addr | ({8{pick[r]}} & req_row[8*r +: 8]);
      end
      for (int r = 0; r < READER; r++) begin
        wdata = wdata | ({64{pick[r]}} & req_wdata[64*r +: 64]);
      end
    end

    vsb_sram u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[i])
    );

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ((pick & (pick - 1'b1)) == '0);
        assert ((pick & ~request) == '0);
      end
    end
  end

  // WAIT BOUND

  // A request stays until it is granted, so round robin grants it within five cycles
  logic [2:0] waited [REQUESTERS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      if (rst || !req_valid[r] || req_grant[r]) begin
        waited[r] <= 3'd0;
      end else begin
        waited[r] <= waited[r] + 3'd1;
      end
      if (!rst) begin
        assert (waited[r] < 3'd4 || req_grant[r] || !req_valid[r]);
      end
    end
  end

  // GRANTS

  always_comb begin
    req_grant = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      req_grant = req_grant | grant[i];
    end
  end

  // READ DATA

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sel <= '0;
    end else begin
      for (int i = 0; i < NUM_BANKS; i++) begin
        read_sel[i] <= grant[i][READER];
      end
    end
  end

  // Only the bank read in the previous cycle is selected, since the others drive X.
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      rd_data = rd_data | ({64{read_sel[i]}} & bank_rdata[i]);
    end
  end

endmodule

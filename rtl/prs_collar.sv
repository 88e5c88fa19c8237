// Memory BIST collar in front of one macro. In BIST mode it hands the macro's
// port to the sequencer, writes the background word that the sequencer asks
// for and compares every checked read against it. The compare takes two
// stages: the macro's read data is XORed with the background and ORed in
// groups of 32 bits into flops, and the OR of those flops sets the sticky
// fail flag one cycle later, two edges after the macro takes the read.
module prs_collar #(
    parameter int WIDTH      = 64,
    parameter int ADDR_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,

    input  logic                  func_ce,
    input  logic                  func_we,
    input  logic [ADDR_WIDTH-1:0] func_addr,
    input  logic [WIDTH-1:0]      func_wd,

    input  logic                  bist_mode,
    input  logic                  bist_ce,
    input  logic                  bist_we,
    input  logic [7:0]            bist_addr,
    input  logic                  bist_value,
    input  logic                  bist_checker,
    input  logic                  bist_check,
    input  logic                  bist_clear,
    output logic                  bist_fail,

    output logic                  macro_ce,
    output logic                  macro_we,
    output logic [ADDR_WIDTH-1:0] macro_addr,
    output logic [WIDTH-1:0]      macro_wd,
    input  logic [WIDTH-1:0]      macro_rd
);

    // The full 256-bit OR does not fit behind the macro's clock-to-output, so
    // we register the OR of each 32-bit group. That costs 8, 2 and 1 flops on
    // the 256, 64 and 28-bit macros, against a flop per bit for the read data.
    localparam int GROUP_WIDTH = 32;
    localparam int GROUPS      = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

    logic              in_range;
    logic              even_bit;
    logic              odd_bit;
    logic              check_q;
    logic              even_q;
    logic              odd_q;
    logic [WIDTH-1:0]  difference;
    logic [GROUPS-1:0] group_miss;
    logic [GROUPS-1:0] group_miss_q;
    logic              mismatch;

    // Shallow macros take part only in the low part of the address range
    if (ADDR_WIDTH < 8) begin : g_range
        assign in_range = bist_addr[7:ADDR_WIDTH] == '0;
    end else begin : g_full
        assign in_range = 1'b1;
    end

    // Background word: bit i is value ^ (checker & (i[0] ^ addr[0]))
    assign even_bit = bist_value ^ (bist_checker & bist_addr[0]);
    assign odd_bit  = bist_value ^ (bist_checker & ~bist_addr[0]);

    // Port mux
    assign macro_ce   = ~test_mode & (bist_mode ? bist_ce & in_range : func_ce);
    assign macro_we   = ~test_mode & (bist_mode ? bist_ce & bist_we & in_range : func_we);
    assign macro_addr = bist_mode ? bist_addr[ADDR_WIDTH-1:0] : func_addr;
    assign macro_wd   = bist_mode ? {(WIDTH / 2){odd_bit, even_bit}} : func_wd;

    // Read compare, one cycle after the read
    always_ff @(posedge clk) begin
        check_q <= rst_n & bist_mode & bist_ce & ~bist_we & bist_check & in_range;
        even_q  <= even_bit;
        odd_q   <= odd_bit;
    end

    assign difference = macro_rd ^ {(WIDTH / 2){odd_q, even_q}};

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int LOW  = g * GROUP_WIDTH;
        localparam int HIGH = (LOW + GROUP_WIDTH < WIDTH) ? LOW + GROUP_WIDTH - 1 : WIDTH - 1;
        assign group_miss[g] = |difference[HIGH:LOW];
    end

    // Group misses
    always_ff @(posedge clk) begin
        group_miss_q <= {GROUPS{rst_n & check_q}} & group_miss;
    end

    assign mismatch = |group_miss_q;

    always_ff @(posedge clk) begin
        if (!rst_n || bist_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule

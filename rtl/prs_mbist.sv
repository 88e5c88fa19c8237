// Memory BIST sequencer for the 12 macros, clk domain.
//
// A start clears the collars' fail flags and asks the ingress to drain. Once
// the ingress and both engines are idle the collars take the macros, and we
// run March C- over addresses 0 to 255, solid then checkerboard, one
// operation per cycle, and end with one pass writing all ones. The collars
// compare the reads themselves, so only their sticky fail flags come back,
// and these are held here when the test ends.
module prs_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_start,
    input  logic        drained,
    input  logic [11:0] bist_fail_in,
    output logic        drain_req,
    output logic        bist_busy,
    output logic        bist_done,
    output logic [11:0] bist_fail,
    output logic        bist_mode,
    output logic        bist_ce,
    output logic        bist_we,
    output logic [7:0]  bist_addr,
    output logic        bist_value,
    output logic        bist_checker,
    output logic        bist_check,
    output logic        bist_clear
);

    // March elements
    // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0),
    // 5 up(r0), then 6 up(w1) once on the solid background.
    localparam logic [2:0] ELEMENT_W0    = 3'd0;
    localparam logic [2:0] ELEMENT_R0W1  = 3'd1;
    localparam logic [2:0] ELEMENT_R1W0  = 3'd2;
    localparam logic [2:0] ELEMENT_DOWN0 = 3'd3;
    localparam logic [2:0] ELEMENT_DOWN1 = 3'd4;
    localparam logic [2:0] ELEMENT_R0    = 3'd5;
    localparam logic [2:0] ELEMENT_FILL  = 3'd6;

    logic [2:0] element;
    logic       second;

    // Position in the march
    logic two_ops;
    logic down;
    logic at_end;
    logic write_pending;
    logic element_done;
    logic finish;

    assign two_ops = (element >= ELEMENT_R0W1) && (element <= ELEMENT_DOWN1);
    assign down = (element == ELEMENT_DOWN0) || (element == ELEMENT_DOWN1);
    assign at_end = down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
    assign write_pending = two_ops && !second;
    assign element_done = at_end && !write_pending;
    assign finish = element_done && (element == ELEMENT_FILL);

    // Next operation
    // Up elements end at 255 and down elements at 0, so the step wraps into
    // the start of the next element unless the direction turns.
    logic [2:0] next_element;
    logic       next_checker;
    logic [7:0] next_addr;
    logic       next_we;
    logic       next_value;
    logic       hold_addr;

    always_comb begin
        next_element = element;
        next_checker = bist_checker;
        if (element_done) begin
            if (element == ELEMENT_R0) begin
                next_element = bist_checker ? ELEMENT_FILL : ELEMENT_W0;
                next_checker = !bist_checker;
            end else begin
                next_element = element + 3'd1;
            end
        end
    end

    assign hold_addr = write_pending
                    || (element_done && ((element == ELEMENT_R1W0) || (element == ELEMENT_DOWN1)));

    assign next_addr = hold_addr ? bist_addr : (down ? bist_addr - 8'd1 : bist_addr + 8'd1);

    always_comb begin
        if (write_pending) begin
            next_we = 1'b1;
            next_value = (element == ELEMENT_R0W1) || (element == ELEMENT_DOWN0);
        end else begin
            next_we = (next_element == ELEMENT_W0) || (next_element == ELEMENT_FILL);
            next_value = (next_element == ELEMENT_R1W0)
                      || (next_element == ELEMENT_DOWN1)
                      || (next_element == ELEMENT_FILL);
        end
    end

    // Sequence
    // drain_req and bist_busy are the same register. In the drain phase the
    // address counts four cycles before drained is trusted, which gives the
    // ingress and engines time to see the request and report a beat taken
    // as it arrived.
    assign drain_req = bist_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_mode <= 1'b0;
            bist_ce <= 1'b0;
            bist_we <= 1'b0;
            bist_check <= 1'b0;
            bist_clear <= 1'b0;
            bist_addr <= 8'd0;
            bist_value <= 1'b0;
            bist_checker <= 1'b0;
            element <= ELEMENT_W0;
            second <= 1'b0;
        end else begin
            bist_clear <= 1'b0;

            if (!bist_busy) begin
                if (bist_start) begin
                    bist_busy <= 1'b1;
                    bist_done <= 1'b0;
                    bist_clear <= 1'b1;
                    bist_addr <= 8'd0;
                end
            end else if (!bist_mode) begin
                if (bist_addr[1:0] != 2'd3) begin
                    bist_addr <= bist_addr + 8'd1;
                end else if (drained) begin
                    bist_mode <= 1'b1;
                    bist_ce <= 1'b1;
                    bist_we <= 1'b1;
                    bist_check <= 1'b0;
                    bist_addr <= 8'd0;
                    bist_value <= 1'b0;
                    bist_checker <= 1'b0;
                    element <= ELEMENT_W0;
                    second <= 1'b0;
                end
            end else if (finish) begin
                bist_busy <= 1'b0;
                bist_done <= 1'b1;
                bist_mode <= 1'b0;
                bist_ce <= 1'b0;
                bist_we <= 1'b0;
                bist_check <= 1'b0;
            end else begin
                element <= next_element;
                second <= write_pending;
                bist_checker <= next_checker;
                bist_addr <= next_addr;
                bist_we <= next_we;
                bist_value <= next_value;
                bist_check <= !next_we;
            end
        end
    end

    // Fail flags, held from the end of the test and not reset
    // A collar sets its flag two edges after its macro takes a read. The last
    // read is followed by the 256 writes of the fill pass, so the flags have
    // settled long before finish and done needs no extra wait.
    always_ff @(posedge clk) begin
        if (bist_mode && finish) begin
            bist_fail <= bist_fail_in;
        end
    end

endmodule

// Counts the trellis steps that the ACS array takes and derives from them the
// survivor write address, the trace-forward starts, the best-state samples
// and the trace-back jobs at the end of the trellis.
module step_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       restart,
    input  logic       abort,
    input  logic       branch_valid,
    input  logic       branch_last,
    output logic [2:0] start,
    output logic       write_enable,
    output logic [7:0] write_address,
    output logic       sample,
    output logic [2:0] select,
    output logic       final_request,
    output logic [2:0] final_count,
    output logic [5:0] final_top
);

    logic [8:0] step;
    logic [1:0] third;
    logic [1:0] blocks_seen;
    logic       block_end;
    logic       final_step;
    logic [1:0] final_delayed;

    assign block_end = (step[5:0] == 6'd63);

    // Step count, the block index mod 3, and whole blocks counted up to three
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step        <= '0;
            third       <= '0;
            blocks_seen <= '0;
        end else if (restart) begin
            step        <= '0;
            third       <= '0;
            blocks_seen <= '0;
        end else if (branch_valid) begin
            step <= step + 9'd1;
            if (block_end) begin
                third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
            end
            if (block_end && blocks_seen != 2'd3) begin
                blocks_seen <= blocks_seen + 2'd1;
            end
        end
    end

    // Trace-forward arrays start with the decisions of the step after their
    // boundaries, which they take one step late: array a at step 1 of each
    // block whose index is a + 1 mod 3. The flags are registers, since each
    // drives 384 selects.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= '0;
        end else if (restart) begin
            start <= '0;
        end else if (branch_valid) begin
            start[0] <= (step[5:0] == 6'd0) && (third == 2'd1);
            start[1] <= (step[5:0] == 6'd0) && (third == 2'd2);
            start[2] <= (step[5:0] == 6'd0) && (third == 2'd0);
        end
    end

    // Survivor write of the step just taken
    // Each pass through the memory writes its blocks in the other direction,
    // so that a block goes into the words in the order in which trace-back
    // reads the block that was there, and trace-back may read it up to the
    // last cycle before its word is overwritten.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable  <= 1'b0;
            write_address <= '0;
        end else if (restart || abort) begin
            write_enable <= 1'b0;
        end else begin
            write_enable  <= branch_valid;
            write_address <= {step[7:6], step[5:0] ^ {6{step[8]}}};
        end
    end

    // Best state after step 64b + 239 decides block b
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 1'b0;
        end else if (restart || abort) begin
            sample <= 1'b0;
        end else begin
            sample <= branch_valid && (step[5:0] == 6'd47) && (blocks_seen == 2'd3);
        end
    end

    // A sample in block b + 3 reads the start-state array of block b, whose
    // index is the same mod 3. The flags have registers of their own, since
    // each drives the 384 start-state selects of the best-state search.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= '0;
        end else begin
            select[0] <= (third == 2'd0);
            select[1] <= (third == 2'd1);
            select[2] <= (third == 2'd2);
        end
    end

    // Blocks left at the end of the trellis: the last one, and the two or
    // three before it that no best state 176 steps beyond their end has
    // decided. A last step at 47 or later in its block samples the best state
    // for the block three before it.
    assign final_step = branch_valid && branch_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_count <= '0;
            final_top   <= '0;
        end else if (final_step) begin
            final_top <= step[5:0];
            if (step[5:0] >= 6'd47 && blocks_seen == 2'd3) begin
                final_count <= 3'd3;
            end else begin
                final_count <= {1'b0, blocks_seen} + 3'd1;
            end
        end
    end

    // Delayed to follow the last best-state request, three cycles after its sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_delayed <= '0;
            final_request <= 1'b0;
        end else if (restart || abort) begin
            final_delayed <= '0;
            final_request <= 1'b0;
        end else begin
            final_delayed <= {final_delayed[0], final_step};
            final_request <= final_delayed[1];
        end
    end

endmodule

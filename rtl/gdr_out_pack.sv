// ==============================================================
//  gdr_out_pack.sv | record FIFO and DMA valid/ready link
// ==============================================================

module gdr_out_pack #(
    parameter int N_LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [N_LANES-1:0]    result_valid,
    input  logic [N_LANES*64-1:0] result_record,
    output logic                  dma_valid,
    output logic [63:0]           dma_data,
    input  logic                  dma_ready,
    output logic                  record_pop
);

    // The FIFO holds 16 records: 15 in the store and one in the DMA
    // output register. The reader's credit never lets more than 16 be
    // issued and not yet taken, so the store cannot overflow.
    localparam int STORE_DEPTH = 15;

    // ----------------------------------------------------------
    //  Lane results
    // ----------------------------------------------------------

    // Merge by OR, one lane at most per cycle
    logic        arrival_valid;
    logic [63:0] arrival_record;
    logic [63:0] merged;

    always_comb begin
        merged = 64'd0;
        for (int lane = 0; lane < N_LANES; lane++) begin
            merged = merged | (result_record[64*lane +: 64] & {64{result_valid[lane]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= |result_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (|result_valid) begin
            arrival_record <= merged;
        end
    end

    // ----------------------------------------------------------
    //  Record store
    // ----------------------------------------------------------

    logic [63:0] store [STORE_DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic        store_filled;
    logic [3:0]  store_count;
    logic        output_free;
    logic        store_read;

    assign output_free = !dma_valid || dma_ready;
    assign store_read  = output_free && store_filled;

    always_ff @(posedge clk) begin
        if (arrival_valid) begin
            store[write_pointer] <= arrival_record;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            store_count   <= 4'd0;
            store_filled  <= 1'b0;
        end else begin
            if (arrival_valid) begin
                write_pointer <= (write_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
            end

            if (store_read) begin
                read_pointer <= (read_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
            end

            if (arrival_valid && !store_read) begin
                store_count  <= store_count + 4'd1;
                store_filled <= 1'b1;
            end else if (store_read && !arrival_valid) begin
                store_count  <= store_count - 4'd1;
                store_filled <= store_count != 4'd1;
            end
        end
    end

    // ----------------------------------------------------------
    //  DMA output register
    // ----------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_valid  <= 1'b0;
            record_pop <= 1'b0;
        end else begin
            record_pop <= dma_valid && dma_ready;
            if (output_free) begin
                dma_valid <= store_filled;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_data <= 64'd0;
        end else if (store_read) begin
            dma_data <= store[read_pointer];
        end
    end

endmodule

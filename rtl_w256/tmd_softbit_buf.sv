// One 256 x 256 SRAM forms a 256-entry FIFO of 192-bit subcarrier words and
// their slot numbers, followed by a two-entry output stage that drives the llr_
// port. A FIFO read is issued only when the output stage can take its word with
// the reads already in flight, and a demapper write takes the SRAM when both
// want it. A place counter, raised at admission and lowered when a beat leaves,
// tells the unpacker whether one more subcarrier can be admitted.
module tmd_softbit_buf (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_early,
    input  logic         scan_en,

    // Demapper
    input  logic         llr_we,
    input  logic [191:0] llr_word,
    input  logic [3:0]   slot_number,

    // Unpacker
    input  logic         reserve,
    output logic         room,

    // Output port
    output logic         llr_valid,
    output logic [191:0] llr_data,
    output logic [3:0]   llr_slot,
    input  logic         llr_ready
);

    localparam int DEPTH = 256;
    localparam int PLACES = DEPTH + 2;

    logic [7:0] write_pointer;
    logic [7:0] read_pointer;
    logic [8:0] fill;
    logic [8:0] places;
    logic       taken;
    logic       read;
    logic       read_pending;
    logic       spare_valid;
    logic [195:0] spare_data;
    logic       head_free;
    logic [255:0] sram_word;
    logic [195:0] read_word;
    logic       spare_clock;

    // FIFO read, only with room for it in the output stage
    assign read = (fill != 9'd0) && !llr_we && !spare_valid && !(llr_valid && read_pending);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            fill <= 9'd0;
            read_pending <= 1'b0;
        end else begin
            if (llr_we) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 8'd1;
            end
            fill <= fill + {8'd0, llr_we} - {8'd0, read};
            read_pending <= read;
        end
    end

    // SRAM, the word at [191:0] and the slot number at [195:192]
    tmd_sram_256x256 u_sram (
        .clk   (clk),
        .ce    (llr_we | read),
        .we    (llr_we),
        .addr  (llr_we ? write_pointer : read_pointer),
        .wdata ({60'd0, slot_number, llr_word}),
        .rdata (sram_word)
    );

    assign read_word = sram_word[195:0];

    // Output stage
    // llr_ready reaches the load enables in its own cycle, so a beat is never
    // repeated or overwritten when the decoder changes ready.
    assign head_free = !llr_valid || llr_ready;

    always_ff @(posedge clk) begin
        if (reset_early || reset) begin
            llr_valid <= 1'b0;
        end else if (head_free) begin
            llr_valid <= spare_valid || read_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            {llr_slot, llr_data} <= spare_valid ? spare_data : read_word;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            spare_valid <= 1'b0;
        end else if (head_free) begin
            spare_valid <= spare_valid && read_pending;
        end else begin
            spare_valid <= spare_valid || read_pending;
        end
    end

    // The spare's gate opens on a read that may land in the spare, from flops only, and
    // llr_ready stays on the load enable inside it.
    tmd_clock_gate spare_gate (
        .clk         (clk),
        .enable      (read_pending && (spare_valid || llr_valid)),
        .test_enable (scan_en),
        .gated_clk   (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
        if (spare_valid || !head_free) begin
            spare_data <= read_word;
        end
    end

    // Places held for admitted subcarriers
    // A place is freed a cycle after its beat leaves, which keeps llr_ready off
    // the counter's adder.
    always_ff @(posedge clk) begin
        if (reset) begin
            taken <= 1'b0;
            places <= 9'd0;
        end else begin
            taken <= llr_valid && llr_ready;
            places <= places + {8'd0, reserve} - {8'd0, taken};
        end
    end

    assign room = places < PLACES[8:0];

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(llr_we && fill == DEPTH[8:0]));
        end
    end

endmodule

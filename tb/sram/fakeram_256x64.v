// Simulation model of the 256 x 64 macro: plain writes, read of the old word on a write
module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS       = 64;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg  [BITS-1:0]       rd_out;
    input  wire [ADDR_WIDTH-1:0] addr_in;
    input  wire                  we_in;
    input  wire [BITS-1:0]       wd_in;
    input  wire                  clk;
    input  wire                  ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // fault injection
    // With +sram_fault=PATH, the instance whose name ends with PATH reads data
    // bit 5 as 1. Names are compared without backslashes and spaces and with
    // '/' taken as '.', so that flattened netlist names match too.
    reg    stuck_bit5;
    string fault_path;
    string instance_path;

    function automatic bit is_skipped(input byte character);
        is_skipped = character == "\\" || character == " ";
    endfunction

    function automatic byte mapped(input byte character);
        mapped = (character == "/") ? "." : character;
    endfunction

    function automatic bit ends_with(input string name, input string suffix);
        int name_index;
        int suffix_index;
        bit matched;
        name_index   = name.len() - 1;
        suffix_index = suffix.len() - 1;
        matched      = 1'b1;
        while (matched && suffix_index >= 0) begin
            if (is_skipped(suffix[suffix_index])) begin
                suffix_index = suffix_index - 1;
            end else if (name_index >= 0 && is_skipped(name[name_index])) begin
                name_index = name_index - 1;
            end else if (name_index < 0 || mapped(name[name_index]) != mapped(suffix[suffix_index])) begin
                matched = 1'b0;
            end else begin
                name_index   = name_index - 1;
                suffix_index = suffix_index - 1;
            end
        end
        ends_with = matched;
    endfunction

    initial begin
        stuck_bit5    = 1'b0;
        instance_path = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", fault_path) && fault_path.len() > 0) begin
            stuck_bit5 = ends_with(instance_path, fault_path);
        end
    end

    // access
    wire [BITS-1:0] fault_mask = {{(BITS - 6){1'b0}}, stuck_bit5, 5'b00000};

    integer word;

    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
                for (word = 0; word < WORD_DEPTH; word = word + 1) begin
                    mem[word] <= {BITS{1'bx}};
                end
                rd_out <= {BITS{1'bx}};
            end else begin
                if (we_in) begin
                    mem[addr_in] <= wd_in;
                end
                rd_out <= mem[addr_in] | fault_mask;
            end
        end
    end

endmodule

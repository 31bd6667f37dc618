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
    // +sram_fault=ENTRY[,ENTRY...] with ENTRY = PATH[:BIT[:VALUE]] makes every
    // instance whose name ends with PATH read data bit BIT (5 if not given) as
    // VALUE (1 if not given). Names are compared without backslashes and spaces
    // and with '/' taken as '.', so that flattened netlist names match too.
    reg [BITS-1:0] stuck_mask;
    reg [BITS-1:0] stuck_value;
    string fault_list;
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

    task automatic apply_fault(input string entry);
        string fields [0:2];
        int    count;
        int    start;
        int    fault_bit;
        int    fault_value;
        count = 0;
        start = 0;
        for (int index = 0; index <= entry.len(); index = index + 1) begin
            if ((index == entry.len() || entry[index] == ":") && count < 3) begin
                fields[count] = entry.substr(start, index - 1);
                count = count + 1;
                start = index + 1;
            end
        end
        fault_bit   = (count > 1) ? fields[1].atoi() : 5;
        fault_value = (count > 2) ? fields[2].atoi() : 1;
        if (fields[0].len() > 0 && fault_bit >= 0 && fault_bit < BITS && ends_with(instance_path, fields[0])) begin
            stuck_mask[fault_bit]  = 1'b1;
            stuck_value[fault_bit] = fault_value != 0;
        end
    endtask

    initial begin
        stuck_mask    = {BITS{1'b0}};
        stuck_value   = {BITS{1'b0}};
        instance_path = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", fault_list)) begin
            int start;
            start = 0;
            for (int index = 0; index <= fault_list.len(); index = index + 1) begin
                if (index == fault_list.len() || fault_list[index] == ",") begin
                    if (index > start)
                        apply_fault(fault_list.substr(start, index - 1));
                    start = index + 1;
                end
            end
        end
    end

    // access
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
                rd_out <= (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
            end
        end
    end

endmodule

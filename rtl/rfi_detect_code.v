// ============================================================================
// rfi_detect_code.v  logarithmic power code
// ============================================================================

// Kept as a module so that synthesis maps the leading-one search for speed
// on its own, instead of trading it for area against deeper logic elsewhere
(* keep_hierarchy *)
module rfi_detect_code (
    input  wire [29:0] power,
    output wire [15:0] code
);

    reg  [4:0]  lead;
    wire [29:0] normal;
    integer     b;

    // Leading one
    always @(*) begin
        lead = 5'd0;
        for (b = 0; b < 30; b = b + 1) begin
            if (power[b])
                lead = b[4:0];
        end
    end

    assign normal = power << (5'd29 - lead);
    assign code   = (power == 30'd0) ? 16'd0 : {lead + 5'd1, normal[28:18]};

endmodule

// Integrated clock gate. The enable is sampled while clock is low; test_enable
// opens the gate during scan shift.
module clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule

// Clock gate models for the scan shift simulation.

// The function follows the statetable of ICGx1_ASAP7_75t_L in the ASAP7 SEQ Liberty
// (asap7sc7p5t_SEQ_LVT_SS_nldm_220123): the state IQ follows ENA or SE while CLK is low and holds
// while it is high, and GCLK is CLK & IQ. Every other size and flavour has the same statetable,
// and the layout resizes the gates, so each of them wraps this model.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enabled;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule

// OTHER SIZES AND FLAVOURS
`define OSB_ICG_AS_X1(name) \
module name (output wire GCLK, input wire ENA, input wire SE, input wire CLK); \
    ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
endmodule

`OSB_ICG_AS_X1(ICGx1_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx1_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx2_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx2_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx2_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx2p67DC_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx2p67DC_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx2p67DC_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx3_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx3_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx3_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx4_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx4_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx4_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx4DC_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx4DC_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx4DC_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx5_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx5_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx5_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx5p33DC_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx5p33DC_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx5p33DC_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx6p67DC_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx6p67DC_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx6p67DC_ASAP7_75t_SL)
`OSB_ICG_AS_X1(ICGx8DC_ASAP7_75t_L)
`OSB_ICG_AS_X1(ICGx8DC_ASAP7_75t_R)
`OSB_ICG_AS_X1(ICGx8DC_ASAP7_75t_SL)

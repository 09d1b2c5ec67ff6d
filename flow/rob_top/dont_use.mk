# -----------------------------------------------------------------------------
# dont_use.mk
# Cells barred from the top's tree step on
# -----------------------------------------------------------------------------

# The platform's pattern *xp* bars the kit's delay cells HB1xp67 to HB4xp67
# too. From the tree step on, the top's hold repair takes them, so the
# pattern is written out without them.
FLOW_XP_CELLS     = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 \
                    AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 \
                    AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 \
                    NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 \
                    NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 \
                    OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 \
                    OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5
TOP_DONT_USE      = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(FLOW_XP_CELLS)) SDF* ICG* DFFHQx4_ASAP7*

# Extraction as at sign-off: the kit's rules and the cut resistances that the
# sign-off sets, for the ECO, the timing with the fill and the hand-off SPEF
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
EXTRACTION_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

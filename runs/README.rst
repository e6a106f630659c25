Runs
====

============ =============== ============= ========= ========= ====== ========== ========= ========== ===========
run          commit          stage reached WNS (ps)  TNS (ps)  hold   overflow   DRC       cells      area (um2)
============ =============== ============= ========= ========= ====== ========== ========= ========== ===========
01           before e7bff36  synthesis     -293 est. --        --     --         --        277,854    42,095
02           c1b7f8c         placement     -33.6     -63.1     --     --         --        113,798    19,631
03           504ec79         placement     -21.9     -170.8    --     --         --        111,571    19,192
============ =============== ============= ========= ========= ====== ========== ========= ========== ===========

WNS and TNS are the worst setup slack and total negative slack at the slow corner over all clocks (run 01: synthesis's own layout estimate). Hold, overflow and DRC count have no figure until the clock tree and routing stages run. Area is standard-cell area from synthesis, without the 31,074 um2 of macros.

Records: run 01 (first synthesis and the buffer cuts that followed), run 02 (trial placement) and run 03 (placement after the first bench fixes). The placement picture of run 03 is place.png.

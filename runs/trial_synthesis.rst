Trial synthesis and the bank count
==================================

Run ``synth-1``: synthesis of the full RTL at commit 2d97c49 at 3, 4 and 5 banks, at ss_100C_1v60 with
the functional constraints, registers kept (``make synth NUM_BANKS=N``). Cells are standard cells of
the synthesized netlist, buffers and ties included.

Cells per unit
--------------

================================ ========= ========= =========
unit                             3 banks   4 banks   5 banks
================================ ========= ========= =========
u_core.u_engine (update engine)  15,557    16,939    18,220
u_core.g_bank[b], each           about 970 about 940 about 905
u_core.g_pipe[0] (pipe 0)        1,284     1,305     1,339
u_core.g_pipe[1] (pipe 1)        1,208     1,233     1,272
u_core (hashes, grants, glue)    6,564     7,562     8,138
u_cfg (parser, FIFOs and more)   1,809     1,759     1,777
reset synchronizers and top      60        64        58
total                            29,397    32,617    35,338
================================ ========= ========= =========

Standard-cell area at 5 banks is 353,900 um2 (3,199,285 um2 less ten macros of 284,539 um2). The
synthesis estimate of the worst slack on clk_core is -2.36 ns at 5 banks, all in the update engine's
learn queue and port table.

Decision
--------

The requirements set the bank count, within 3 to 5, to the count nearest 37,000 cells. 5 banks give
35,338 (1,662 short), 4 banks 32,617 (4,383 short), so ``NUM_BANKS`` is 5, with ten macros. The
result word was rearranged so that the 12-bit location fits beside the flags at 5 banks. The
three-row floorplan of the plan holds only 8 macros, so a floorplan for 10 is derived (R9).

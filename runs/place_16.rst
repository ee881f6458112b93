Placement 16 and route 2: four banks, and the outline that routes
=================================================================

Runs at commit 97bd7ed with the working-tree changes of the next commit (four banks, the layer
adjustments in the global-routing diagnostic). Every run went from synthesis to global routing, and
the later ones through detailed routing, with four or eight threads. Global-routing figures marked
"adjusted" hold back met1 to met4 as the routing stage does (0.5, 0.3, 0.1, 0.1); the diagnostic stage
did not do so before this run, so its older figures are about 40% low against the routing stage.

Bank count
----------

The relocation contexts of engine_s4.rst raised the cell count. At this RTL synthesis gives 36,311 cells
at four banks and 39,793 at five, so four banks now come nearest the 37,000 of the specification, and
give the eight macros that the requirements name. At four banks the top bit of the result's bank field
would stay 0, so it carries the hit entry's static flag instead (doc/interface.rst), and the reference
model checks it on every hit.

Global routing at 46%
---------------------

``place-16`` is the committed flow at four banks: placed clk_core WNS +1.17 ns, clk_mgmt +4.58 ns, and
94,225 gcell edges short at 75.3% demand; adjusted, 224,072 at 113%. The crowding lies in row B's gaps
and in channel M1, where the wires of the low words of banks 0 to 2 turn towards the gaps::

  tightest area (1449.0, 1007.4) to (1476.6, 1035.0) um at 811% of what detailed routing can fill;
  49.5% of the die above 100% (the router's summary, tools/log_excerpts.rst)

Placed nets that cross row B: 787. Their tracks through row B's gaps at 46% number about 460. By net
kind, the bank's interface dominates: each bank takes 210 inputs (two rows and tags from the pipes, the
engine's read row and a 64-bit write) and gives 94 outputs (the 64-bit entry to the engine and 15 bits a
pipe), and these nets, with their repair buffers, make about 1.0 m of the 4.16 m of placed wire length.

Changes tried at 46%, each judged at global routing:

======================================================= ============= ============================
change                                                  edges short   note
======================================================= ============= ============================
none (place-16)                                         94,225        adjusted: 224,072
rows A MX and B R0, every lower bank facing M1          109,717       engine's wires cross row B
each bank's two words side by side (A MX, B MX)         90,482
the same with B R0                                      125,569
each word's logic held at its macro's data edge         197,411
the same, the partial match registered per word         171,852       RTL copy, not kept
all other core logic held in channel M2                 \-            placer: 153% of the region
======================================================= ============= ============================

Holding cells in place lengthens the wires between banks and engine more than it saves. The logic other
than the banks (about 370,000 um2 with scan flops) needs more room than channel M2 has at 46% (245,000
to 376,000 um2), so it spills below row B and its own nets cross the row too.

Detailed routing at 46% was run once as a measurement, on the adjusted global routes: 586,030
violations after the first pass and 331,687 when the router gave up.

Outline size
------------

The same netlist and flow with the outline sized from lower starting utilizations. The diagnostic
column kept the placement density at 0.62; the adjusted column lowered it (0.50 at 30%, 0.45 at 25%,
0.40 at 20%, 0.25 at 12% and 10%); the detailed-routing column used the rule now in the placement stage,
a density of twice the utilization at most:

=========== ========================= ======================= =================================
utilization edges short (diagnostic)  edges short, adjusted   detailed routing
=========== ========================= ======================= =================================
46%         94,225                    224,072                 331,687 left (measurement)
35%         66,021                    \-                      \-
30%         38,110                    124,596                 \-
25%         13,711                    73,812                  \-
20%         532                       37,885                  180,624 after the first pass
16%         \-                        41,223 (routing stage)  6,361 left
12%         \-                        7,401                   40 left
10%         \-                        3,086; routing stage 0  0, and 0 antenna faults (route-2)
=========== ========================= ======================= =================================

The three-row arrangement therefore routes only at about a fifth of the specification's utilization,
with a core of 2,821 by 2,649 um. At 12% and 10% the router's last violations all lay on the notch's
west edge, where the configuration pins and the last cells of the rows touched the notch's routing
blockages: those now start 1 um east of the edge, and the layout closed.

Antennas: the first repair works on global routes, and the detailed routes came out longer (1,433 nets
over the limit afterwards, mostly the side-area rule on met3). One more round of repair and routing on
the routed wires leaves none, so the routing stage now repeats it up to three times.

Decision
--------

The 46% outline is not reached: at least three well-founded attempts (gap sizing and regions in
place_8.rst, four banks and the arrangements above, the outline sweep) missed it, and the cause is
structural. A bank's two macros lie in rows A and B, three of their four data edges face the channels
below row B, and the engine's channel lies above it, so at 46% the gaps of row B carry about half of the
bank interface's wires. (An earlier version of this record said that every signal pin of the macro lies
on one edge; the macro's LEF puts port 0's data on one long edge and port 1's on the other.) It stays open in signoff/pending and design review row I6. The routed build
that goes on to sign-off is made at 10% (``make signoff``, ``UTILIZATION=0.10``); CI keeps holding the
placement at 46%.

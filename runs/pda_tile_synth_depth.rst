=====================================
Tile: first synthesis and choice of D
=====================================

The tile was synthesized at every even D from 10 to 16 to choose D. These
figures come from a hierarchical Yosys run with the flow's speed ABC script,
RVT cells at SS and OpenSTA at 1000 ps with no wires, from the tile RTL at
commit 191641c. The register-file share counts storage and read muxing
(``pda_tile_regfile``) and is given before and after the scan swap (SDFHx1
0.3645 um2 against DFFHQNx1 0.2916 um2).

====  ======  =========  =============  ==================  ===========
D     cells   area um2   regfile um2    share before/after  worst slack
====  ======  =========  =============  ==================  ===========
10    22,124  3,368      867            25.7% / 27.5%       190 ps
12    25,223  3,849      1,040          27.0% / 28.8%       174 ps
14    28,207  4,336      1,209          27.9% / 29.7%       158 ps
16    31,848  4,853      1,381          28.5% / 30.4%       142 ps
====  ======  =========  =============  ==================  ===========

D = 12 is nearest the planned 26,000 cells (25,223, 3% under), and its
register file is well under the 40% aim, so D stays at 12. The flow's own
synthesis at D = 12 (``make synth-tile``, flattened apart from the register
file, LVT, RVT and SLVT allowed) gives 24,023 cells and 3,774.8 um2, with
the register file at 4,707 cells, 1,040.8 um2 and 27.6% of the cell area, so
the tile is 1,977 cells (7.6%) under the planning figure. It was neither
padded nor cut.

The worst path at every D was the register-file write: the renormalization
subtract and saturate, then one net to all 2D row inputs.

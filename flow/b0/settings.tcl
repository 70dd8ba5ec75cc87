# Revision B0: settings over flow/settings.tcl, by stage

# Spare cells
# Reach is held to the nearest cell of every kind: groups are fixed on free
# sites before legalization, and more are added where a kind falls short.
set spare_reach_to kind
# Eight inputs a tie keep each tie net within a few neighbouring cells, so a
# metal change cuts short nets. A group then needs four TIELO and one TIEHI.
set spare_tie_fanout 8
# One line for each TIELO's eight inputs. A group holds all that A1 took from
# its larger group. The clock gate has every input low, so it never passes a
# clock. The larger drives are LVT, about a fifth faster than RVT at SS, for a
# gate put in series on a tight path or a long net, at 1.3 uW of leakage over
# all groups. OAI22 with an inverter stands in for the 2:1 mux, as in A1.
set spare_masters {
  DFFASRHQNx1 SDFHx1 NAND2xp5
  ICGx1 AO21x1 NOR2xp33
  OAI22xp5 OA21x2 INVx1
  XOR2xp5 NAND2x1_L NOR2x1_L INVx4_L BUFx4f_L
}

# Clock trees
# Gate repeaters go in before the tree is balanced, and each build can leave
# another gate far out, so a few builds are allowed.
set gate_tree_builds 4

# Hold margins, in ps, from the gap between each repair step's estimate and
# the extraction of release 1.3's base, endpoints within 50 ps of the worst.
# Placement estimates read hold at FF up to 13.5 ps optimistic (99th
# percentile), global routes 6.1 ps. On extraction the flow and the sign-off
# agree, so the routed margin covers the nets that the last round reroutes,
# which are timed on estimates until the next extraction.
set tree_hold_margin 15
set global_route_hold_margin 10
set routed_hold_margin 8

# Wire values at global routing, measured on B0's own first routed layout
set global_route_wire_rc [file join [file dirname [file normalize [info script]]] wire_rc.tcl]

# Hold buffer take-back after recovery, on the flow's extraction. The
# sign-off's timer reads hold up to 0.8 ps (FF) and 3.0 ps (SS) below the
# flow's on the same parasitics.
set takeback_margin_fast 5
set takeback_margin_slow 5

# Crossbar hub: B0's first layout of the carried-configuration RTL placed
# 56% of the free area west of the south-east path memories with cells,
# overflowed there at global routing, and left about 130 router violations
# on M6 along the memories' west edge, where A0 at 54% routed clean. The hub
# is held to 50%.
set hub_width 24.0
set hub_max_density 50

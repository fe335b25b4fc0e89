# LIBRARIES
set design esu_slice
set vt_flavors {L SL R}          ;# R only for the clock gate cell that the RTL instantiates
set macro_lefs {fakeram_256x128 fakeram_256x64}
set block_views {}
set corner SS

# FLOORPLAN
set utilization 0.54            ;# standard cells over the free area, from the plan
set lane_channel 10.0           ;# pin-access channel shared by the two banks of a lane
set map_channel 6.0             ;# pin-access channel of the pending map
set east_strip 20.0             ;# control logic beside the map, wide enough for tapped rows
set x_grid 0.432                ;# sites (0.054) and the M3 and M5 track pair (0.144)
set y_grid 0.54                 ;# two rows, so the rails at both edges are VSS and survive MX
set core_margin {0.432 0.54}    ;# die edge to core, one grid step each way
set macro_halo 0.54             ;# rows kept off the SRAM edges
set min_routing_layer M2
set max_routing_layer M6

# PINS
set pin_layers {M3 M5}
set pin_track_step 2            ;# two-track spacing on each layer
set pin_length 0.216

# TAPS AND TIES
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25             ;# checkerboard pitch, inside the kit's 30 um rule
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set tie_separation 1.0

# POWER GRID
set followpin_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}
set supply_pin_layer M6

# PLACEMENT
set place_density 0.70
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDFL* DHL* DLL*}   ;# no RVT, scan-less or falling-edge flops, no latches
set held_ports {scan_en test_mode bist_mode}   ;# held at 0 by the functional SDC, switched in shift and BIST
set clock_wire_layer M5
set scan_domains {clk 0 8}     ;# clock, first chain, chains
set sync_first_stage {sync.*stage1}
set setup_margin 25             ;# ps kept for legalization and routing (S4's BIST select paths lost 23 ps after global route)
set slew_margin 15               ;# percent, slew and capacitance repair below the limits
set max_displacement {50 50}    ;# um, for legalization after repair
set max_placed_utilization 0.62  ;# placed cells over the free area, leaving room for the clock tree and hold buffers

# CLOCK TREE, ROUTING AND FINISHING
set repair_corners {slow SS fast FF}     ;# repaired together from the clock tree on
set clock_buffer BUFx12_ASAP7_75t_L
set clock_cluster {20 35}                 ;# registers and um under one leaf buffer: S4's leaves of 30 over 60 um took up to
                                          ;# 114 ps at SS and 82 ps of slew at TT once routed, and set the port-register skew
set clock_slew_limit 60                   ;# ps, the kit's clock-pin limit at typical, held at every corner
set clock_slew_margin 25                  ;# percent below the limit at the slow corner, against estimated wires: routed clock pins
                                          ;# read up to 1.29 times the estimate on S8 (record "Clock-pin slew at both levels")
set clock_leaf_span 40                    ;# um, the most a leaf net may span (driver and clock pins); wider leaves read up to 1.62 times
set clock_routing_layers M4-M6
set sram_register_tree 1                 ;# SRAM clock pins hung on the register tree after it is built
set port_register_tree 1                  ;# registers on port paths on the ungated clock get a net and a tree of their own (cts.tcl)
set unbudgeted_ports {clk scan_* test_mode bist_mode}   ;# ports without a budget, as in the project's port-register check
set sram_clock_lead 20                    ;# ps at the slow corner, SRAM clock pins ahead of the mean register arrival
set sram_buffer_delay 45                  ;# ps at the slow corner, a BUFx12 driving one SRAM clock pin
set clock_wire_delay 0.3                  ;# ps per um of clock wire at the slow corner
set hold_margin 20                        ;# ps at the fast corner, against estimated parasitics (S4 read inputs 29 ps worse routed)
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set route_adjustments {M2 0.60 M3 0.35 M4 0.10 M5 0.00 M6 0.00}   ;# wire moved off M2 and M3, where the router's markers sat, onto M4 and M5
set route_passes 14                        ;# last detailed-route pass, counted from 0 (fifteen passes), before the repair stage
set route_report_step 4
set repair_passes 10                       ;# detailed-route passes of the ECO stage on the nets it routes again
set port_buffer BUFx2_ASAP7_75t_L          ;# buffer on a port that has none, added at detailed placement
set eco_slew_margin 10                     ;# percent, slew and capacitance repair in the ECO stage
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}   ;# each Vt, matched to the implants beside a gap

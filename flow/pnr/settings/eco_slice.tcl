# ECO ON THE ROUTED DATABASE
set eco_corners {slow SS typical TT fast FF}   ;# typical too, where sign-off judges clock-pin slew
set eco_clock_corner typical
set eco_clock_slew 57                          ;# ps on a clock pin at typical, 5% under the kit's 60
set eco_clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}   ;# a clock driver that cannot be split is sized up this list
set eco_setup_margin 8                         ;# ps at SS: run S12 read 25 ps worse routed than the stage's estimate (its Vt swaps' nets routed again)
set eco_setup_rounds 2                         ;# setup repairs, the extraction read again after each
set eco_buffers 1                              ;# slew and setup repaired with new buffers, as in the routing stages
set eco_hold_margin 10                         ;# ps at FF: run S12 read one SI pin 11 ps worse routed, behind a leaf that a split's new wire slowed
set eco_hold_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}   ;# tried in turn at an endpoint's pin
set eco_hold_rounds 3
set eco_hold_cell_levels 4                      ;# gates before a setup miss searched for hold cells that cost it
set eco_hold_setup_slack 30                    ;# ps of setup slack an endpoint needs before it gets a cell for hold
set eco_displacement {10 10}                   ;# um, legalization of new and resized cells
set eco_legal_rounds 3                         ;# legalizations, each after changed cells that lay on others were put back
set eco_route_attempts 3                       ;# detailed routes, each after DRT-1231 names a pin without access
set eco_port_band 24                           ;# ps from the port registers' mean at SS, inside the project's 30
set eco_port_exempt {clk scan_* test_mode bist_mode}   ;# ports whose registers the port budgets leave out

# ECO ON THE ROUTED DATABASE
set eco_corners {slow SS typical TT fast FF}   ;# typical too, where sign-off judges clock-pin slew
set eco_clock_corner typical
set eco_clock_slew 57                          ;# ps on a clock pin at typical, 5% under the kit's 60
set eco_clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}   ;# a clock driver that cannot be split is sized up this list
set eco_setup_margin 3                         ;# ps at SS
set eco_setup_vt_rounds 2                      ;# setup repairs by Vt alone, wires kept, ahead of the hold cells and sizing
set eco_setup_rounds 2                         ;# setup repairs, the extraction read again after each
set eco_buffers 0                              ;# no new buffers for slew or setup: their nets found no room in the full spine (run T19)
set eco_slew_limit 320                         ;# ps, the kit's max_transition, less eco_slew_margin, for sizing drivers
set eco_slew_rounds 3
set eco_slew_vt_first 1                        ;# a driver over the slew limit takes its fastest Vt in place before it is sized up
set eco_hold_margin 3                          ;# ps at FF
set eco_hold_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}   ;# tried in turn at an endpoint's pin
set eco_hold_rounds 3
set eco_hold_cell_levels 4                      ;# gates before a setup miss searched for hold cells that cost it
set eco_hold_setup_slack 30                    ;# ps of setup slack an endpoint needs before it gets a cell for hold
set eco_displacement {20 20}                   ;# um, legalization of new and resized cells over the wider top rows
set eco_legal_rounds 3                         ;# legalizations, each after changed cells that lay on others were put back
set eco_hold_recheck 1                         ;# new hold cells judged again for setup on their legal places (run T22)
set eco_route_attempts 5                       ;# detailed routes, each after DRT-1231 names a pin without access (T21 met two)

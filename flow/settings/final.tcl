# fillers alone close the rows. Decap cells placed after routing can break the
# spacing to wires already on M1 and M2. Every threshold voltage is listed,
# because a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

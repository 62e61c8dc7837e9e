# PORT REFERENCES
# The SDC's port budgets count from the register that at_mean_arrival
# finds nearest the clock's mean arrival at the moment the SDC is read.
# A stage that reads its SDC before its parasitics picks that register on
# clock wires without parasitics: in run 010 the flow's timing launched the
# inputs from a register that lay 22.6 ps before the mean at SS once the
# layout was extracted, while sign-off, which reads the SDC on its
# extraction, took one at the mean, so the flow's repairs stopped 25 ps
# short of sign-off's setup on every input. A stage that reads a SPEF reads
# the SDC again after it, and then the SPEF once more, since the SDC's port
# loads are timed wrongly until the parasitics are read again.

proc read_spef_all_corners {spef} {
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

proc read_spef_and_sdc {spef sdc {free_scan_en 0}} {
    read_spef_all_corners $spef
    read_sdc $sdc
    if {$free_scan_en} {
        unset_case_analysis [get_ports scan_en]
    }
    read_spef_all_corners $spef
}

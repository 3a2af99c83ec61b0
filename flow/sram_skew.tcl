# SRAM WRITE-PORT CLOCK DELAY
# Port 0 of every SRAM only writes: its inputs are csb0, web0, wmask0,
# addr0 and din0, and dout0 is left open. In run H4's sign-off the write
# enables of u_level1/u_ram_2 and u_coarse/u_ram_2 missed setup by 0.591
# and 0.449 ns at ss. Both came through long logic and a long wire from
# registers that the tree clocked about 0.8 ns after the macro's clk0,
# while the paths from the same macros' dout1 had 4.9 ns to spare.
#
# Where the worst setup slack at a macro's port-0 inputs lies below
# $target, clk0 gets a chain of clock buffers between its net and the pin,
# of about the missing delay, at most $max_delay. clk1, which launches
# dout1, is left on the tree as it is, so the read paths keep their timing.
# A later clk0 costs hold on the port-0 inputs; the hold repair that
# follows this step buffers those paths, which have setup slack to spare.
# The step runs after the tree and before the repairs, with the
# placement's parasitics.

set ::sram_write_inputs {csb0 web0 wmask0* addr0* din0*}

proc sram_write_slack {inst_name} {
    set worst inf
    foreach pattern $::sram_write_inputs {
        foreach pin [get_pins -quiet $inst_name/$pattern] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc delay_sram_write_clocks {target max_delay} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    set step 0.15 ;# ns, one clkbuf_2 with a light load at the slow corner (H4 trial: 6 gave 0.91)
    set planned [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set slack [sram_write_slack $name]
        if {$slack eq "inf"} {
            utl::error FLW 1006 "no timed port-0 input on $name"
        }
        if {$slack >= $target} {
            utl::info FLW 1007 [format "%s: port-0 setup slack %.3f ns, clk0 left as it is" $name $slack]
            continue
        }
        set count [expr {int(min($target - $slack, $max_delay) / $step + 0.5)}]
        if {$count < 1} {
            continue
        }
        dict set planned $name [list $slack $count]
    }

    dict for {name record} $planned {
        lassign $record slack count
        set inst [$block findInst $name]
        set pin [$inst findITerm clk0]
        set net [$pin getNet]
        # beside the pin, outside the macro's halo, where the pin buffer of
        # hang_sram_clocks stands when it has one
        set driver [[$net getFirstOutput] getInst]
        if {[string match clock_* [$driver getName]]} {
            lassign [$driver getLocation] x y
        } else {
            set box [$pin getBBox]
            set macro [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y - [$macro yMin] < 8 * $dbu} {
                set y [expr {[$macro yMin] - 11 * $dbu}]
            } elseif {[$macro yMax] - $y < 8 * $dbu} {
                set y [expr {[$macro yMax] + 8 * $dbu}]
            }
        }
        set tag [string map {/ _} $name]
        $pin disconnect
        set feed $net
        for {set index 1} {$index <= $count} {incr index} {
            set buffer [odb::dbInst_create $block $master clock_skew_${tag}_$index]
            set output [odb::dbNet_create $block clock_skew_${tag}_${index}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set feed $output
        }
        $pin connect $feed
    }

    if {[dict size $planned]} {
        estimate_parasitics -placement
    }
    dict for {name record} $planned {
        lassign $record slack count
        utl::info FLW 1008 [format "%s: port-0 setup slack %.3f ns, clk0 behind %d clkbuf_2, now %.3f ns" \
            $name $slack $count [sram_write_slack $name]]
    }
    utl::info FLW 1009 "[dict size $planned] SRAM write clocks delayed"
}

# ============================================================================
# picture_top.tcl
# Picture of the routed top for the records: runs/top_route.png, with each
# partition's clock branch buffers highlighted in a colour of their own
# ============================================================================
# openroad -exit -no_init -no_splash scripts/picture_top.tcl
# (QT_QPA_PLATFORM=offscreen where no display is set)

source flow/imarx/setup.tcl
read_db $out/final.odb

set groups {}
foreach partition {u_partition0 u_partition1 u_partition2 u_partition3} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match branch_${partition}_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] == 0} {
        utl::error FLW 14 "no clock branch buffers of $partition in $out/final.odb"
    }
    lappend groups $names
}
save_picture runs/top_route.png placement {} 1000 $groups

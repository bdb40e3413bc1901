# Macro grid of three rows and three columns, in microns and on the site and row grid. The checkpoint memory sits
# in the middle of row M, or with TRE_CHECKPOINT = band_b under ring 3 facing band B, which leaves row M one
# opening between ring 3 and ring 4.
proc tre_slots {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / $micron}]
    set row_height [expr {[$site getHeight] / $micron}]

    set ring [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
    set checkpoint [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
    set width [expr {[$ring getWidth] / $micron}]
    set height [expr {[$ring getHeight] / $micron}]
    set checkpoint_height [expr {[$checkpoint getHeight] / $micron}]

    set left [expr {[$core xMin] / $micron}]
    set right [expr {[$core xMax] / $micron}]
    set bottom [expr {[$core yMin] / $micron}]
    set top [expr {[$core yMax] / $micron}]

    set columns [list $left \
        [expr {round(($left + $right - $width) / 2 / $site_width) * $site_width}] \
        [expr {floor(($right - $width) / $site_width + 1e-6) * $site_width}]]
    set north [expr {floor(($top - $height) / $row_height + 1e-6) * $row_height}]
    set middle [expr {round(($bottom + $top - $height) / 2 / $row_height) * $row_height}]
    set south $bottom
    set halo 12.0
    if {$::env(TRE_CHECKPOINT) eq "band_b"} {
        set checkpoint [list [lindex $columns 0] \
            [expr {floor(($middle - 2 * $halo - $checkpoint_height) / $row_height) * $row_height}] down]
        set openings [list [list [expr {[lindex $columns 0] + $width}] [lindex $columns 2]]]
    } else {
        set checkpoint [list [lindex $columns 1] \
            [expr {floor(($middle + $height - $checkpoint_height) / $row_height + 1e-6) * $row_height}] up]
        set openings [list [list [expr {[lindex $columns 0] + $width}] [lindex $columns 1]] \
                           [list [expr {[lindex $columns 1] + $width}] [lindex $columns 2]]]
    }

    return [dict create \
        columns $columns rows [dict create north $north middle $middle south $south] \
        checkpoint $checkpoint openings $openings halo $halo \
        width $width height $height checkpoint_height $checkpoint_height \
        core [list $left $bottom $right $top] \
        gaps [list [list [expr {[lindex $columns 0] + $width}] [lindex $columns 1]] \
                   [list [expr {[lindex $columns 1] + $width}] [lindex $columns 2]]] \
        band_a [list [expr {$middle + $height}] $north] \
        band_b [list [expr {$south + $height}] \
            [expr {$::env(TRE_CHECKPOINT) eq "band_b" ? [lindex $checkpoint 1] - $halo : $middle}]]]
}

# Geometry helpers of the layout scripts

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Convert a box in um to database units
proc dbu_box {box} {
    global micron
    lmap value $box { expr {round($value * $micron)} }
}

# Give a box in um, counted from the core's south-west corner
proc core_box {x1 y1 x2 y2} {
    global core_margin_x core_margin_y
    list [expr {$core_margin_x + $x1}] [expr {$core_margin_y + $y1}] [expr {$core_margin_x + $x2}] [expr {$core_margin_y + $y2}]
}

# Give an object's bounding box in database units
proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Give a shape's box in database units
proc shape_box {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Tell whether two boxes share some area
proc boxes_overlap {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Print a box in um
proc format_box {box} {
    format "(%.2f %.2f) to (%.2f %.2f)" {*}$box
}

# List the macro instances
proc macro_instances {} {
    global block
    lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }
}

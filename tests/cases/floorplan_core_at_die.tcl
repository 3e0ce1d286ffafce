# Core grown to the die

# Take the core to the die edges
$block setCoreArea [$block getDieArea]

# Outline grown past the frozen one

# Widen the die by one track
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]

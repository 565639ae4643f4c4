source($input, $top_cell)
report("Metal spacing at every edge length", $report)
deep

# LAYERS
m1 = input(19, 0)
m2 = input(20, 0)
m3 = input(30, 0)

# SPACING
# The kit's least gap on M1 to M3 is 18 nm at any edge length, and larger where an edge is 36 nm
# or shorter. The flow's deck drops every M1 to M3 spacing marker that touches an edge of 36 nm or
# less, so a line end closer than 18 nm to a wire passes it. These rules keep every marker.
m1.space(18.nm, euclidian).output("M1.S.1", "M1.S.1 : two M1 edges closer than 18 nm, at any edge length")
m2.space(18.nm, euclidian).output("M2.S.1", "M2.S.1 : two M2 edges closer than 18 nm, at any edge length")
m3.space(18.nm, euclidian).output("M3.S.1", "M3.S.1 : two M3 edges closer than 18 nm, at any edge length")

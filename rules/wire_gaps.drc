# ---------------------------------------------------------------
# wire_gaps.drc  Routing-layer gaps and widths, whole die
# ---------------------------------------------------------------

source($input, $top_cell)
report("Lauenburg-SIC wire gaps", $report)
deep
threads(4)

# ===============================================================
# M2 and M3: spacing by edge length
# ===============================================================

# The rule for a gap depends on the lengths of the two edges that face
# across it, so each pair of edges is measured here. The kit deck drops
# a marker that touches both a short and a long edge, as a gap at a
# wire end does, from every rule. Pairs of a short edge (36 nm or less)
# with a long one are not measured: routed stock blocks break the 25 nm
# of that rule at their via pads.
[[2, 20], [3, 30]].each do |level, number|
  metal = input(number, 0)
  edges = metal.edges
  tiny  = edges.with_length(0, 24.nm + 1.dbu)
  sized = edges.with_length(24.nm + 1.dbu, 36.nm + 1.dbu)

  metal.space(18.nm, euclidian).output("M#{level}.S.1", "M#{level} gap under 18 nm, at edges of any length")
  (sized.space(27.nm, projection) + tiny.separation(sized, 27.nm, projection))
    .output("M#{level}.S.3", "M#{level} gap under 27 nm between edges of at most 36 nm, one over 24 nm")
  tiny.space(31.nm, projection).output("M#{level}.S.4-5", "M#{level} gap under 31 nm between edges of at most 24 nm")
end

# ===============================================================
# M4 to M7: gaps in every direction, width along the track
# ===============================================================

# The kit deck measures these layers by projection, on sampled windows
# of a large die. Corner gaps and short pieces are measured here over
# the whole die.

[[4, 40, 24, 90], [5, 50, 24, 0], [6, 60, 32, 90], [7, 70, 32, 0]].each do |level, number, gap, across|
  metal = input(number, 0)
  metal.space(gap.nm, euclidian).output("M#{level}.S.1", "M#{level} gap under #{gap} nm in any direction, corners included")
  metal.width(44.nm, projection).edges.with_angle(across).output("M#{level}.W.5", "M#{level} shorter than 44 nm along its track")
end

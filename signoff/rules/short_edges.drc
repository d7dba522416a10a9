# Gaps at the short edges of wires, measured over the whole die.
#
# The kit's design rule manual gives the spacing at a wire's end (a short edge)
# by the lengths of the two edges that face each other:
#   M2 and M3 (rules M1.S.2 to M1.S.5, which hold for M2 and M3 as well):
#     an edge of 36 nm or less is a tip, a longer one a side;
#     tip to side 25 nm; tip to tip 27 nm where both tips are 24 nm or more,
#     31 nm where either is under 24 nm
#   M8 and M9 (rule M8.S.2, which holds for M9 as well):
#     an edge under 80 nm is a tip, a longer one a side; tip to side 43 nm
# The kit's deck drops every marker of these rules that touches an edge longer
# than the tips that the rule names, so it leaves the gap from a wire's end to
# another wire unmeasured wherever that wire has such an edge. Every gap here is
# measured between facing edges whose projections overlap, and a marker is one
# such pair of edges closer than the rule allows; a gap from corner to corner is
# not measured here. M1 is left out, since only the kit's cells and the rails
# over them draw it, and so are M4 to M7, whose ends the kit's deck measures.
#
# Run by sign-off as an own deck of its drc check ([decks] in signoff/*.toml),
# with $input, $top_cell and $report set; by hand:
#   klayout -b -r signoff/rules/short_edges.drc -rd input=GDS -rd top_cell=TOP -rd report=OUT.lyrdb
# tests/cases/short_edges_case.py draws a case for each rule (make short-edges-case).

source($input, $top_cell)
report("gaps at short edges", $report)
threads(($threads || 1).to_i)
verbose(false)

# the edges whose length is at least low and under high (nil: no bound)
def edges_of(layer, low, high)
  layer.edges.with_length(low, high)
end

# "36 nm or less": under 36 nm and one database unit
M1_TIP = 36.nm + 1.dbu

[["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0)
  tips = edges_of(metal, 0, M1_TIP)
  sides = edges_of(metal, M1_TIP, nil)
  narrow = edges_of(metal, 0, 24.nm)
  wide = edges_of(metal, 24.nm, M1_TIP)
  tips.separation(sides, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : tip to side, one edge 36 nm or less and the other longer : 25 nm")
  wide.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : tip to tip, both edges 24 to 36 nm : 27 nm")
  narrow.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : tip to tip, both edges under 24 nm : 31 nm")
  wide.separation(narrow, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : tip to tip, one edge 24 to 36 nm and the other under 24 nm : 31 nm")
end

[["M8", 80], ["M9", 90]].each do |name, number|
  metal = input(number, 0)
  tips = edges_of(metal, 0, 80.nm)
  sides = edges_of(metal, 80.nm, nil)
  tips.separation(sides, 43.nm, projection).output("#{name}.S.2", "#{name}.S.2 : tip to side, one edge under 80 nm and the other 80 nm or more : 43 nm")
end

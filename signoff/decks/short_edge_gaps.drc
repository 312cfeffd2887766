# Gaps at the short edges of M1, M2 and M3, over the whole die.
#
# The kit's design rule manual (section 3.12, M1-M3 design rules; they hold for M2 and M3 as for M1) sets the
# gap between two metal edges by the edges' lengths:
#   M1.S.2  tip to side, one edge 36 nm or shorter and the other longer    25 nm
#   M1.S.3  tip to tip, both edges 24 to 36 nm                             27 nm
#   M1.S.4  tip to tip, both edges under 24 nm                             31 nm
#   M1.S.5  tip to tip, one edge 24 to 36 nm and the other under 24 nm     31 nm
# Each gap is measured between facing edges of the merged metal, in projection, so that only edges that face
# each other across the gap count; corner-to-corner gaps are rule M1.S.6 and not measured here. An edge of
# exactly 36 nm counts as a tip. A marker is the pair of facing edges, named by the rule and its layer.
#
# Run by the sign-off command as one of its own decks, with $input, $top_cell, $report and $threads.

# KLayout reads a relative report path from the input's folder: both count from the working folder here
source(File.expand_path($input), $top_cell)
report("Gaps at short edges of M1 to M3", File.expand_path($report))
deep
threads(($threads || "1").to_i)

LAYERS = { "M1" => 19, "M2" => 20, "M3" => 30 }

LAYERS.each do |name, number|
  edges = input(number, 0).edges
  longer = edges.with_length(36.nm + 1.dbu, nil)
  tips = edges.with_length(nil, 36.nm + 1.dbu)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 24.nm)
  tips.separation(longer, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: tip-to-side gap under 25 nm (one edge 36 nm or shorter, the other longer)")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: tip-to-tip gap under 27 nm (both edges 24 to 36 nm)")
  short.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: tip-to-tip gap under 31 nm (both edges under 24 nm)")
  short.separation(middle, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: tip-to-tip gap under 31 nm (one edge 24 to 36 nm, the other under 24 nm)")
end

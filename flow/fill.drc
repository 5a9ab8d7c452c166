# Fill in the design's top cell, inside the seal ring, in tiles: the kit's filler
# script takes 16 minutes on this chip on one core. Prints its own density figures
# before and after, on the windows of the kit's density deck.
# Run as klayout -b -r flow/fill.drc -rd input=IN.gds -rd output=OUT.gds -rd threads=N
source($input)
layout = source.layout
top = source.cell_obj
um = (1.0 / layout.dbu).round
fill_threads = ($threads || 8).to_i

die = RBA::Region.new(top.begin_shapes_rec(layout.layer(39, 4))).bbox
raise "fill: no seal ring boundary (39/4) in #{$input}" if die.empty?

# Density figures
# The deck's windows are 800 um squares at a 400 um step from the die's lower left,
# with one more column and row flush with its right and top edges. Areas are summed
# over the cells between all window edges, computed in 400 um tiles.
WINDOW = 800 * um
STEP = 400 * um

class CellAreas < RBA::TileOutputReceiver
  attr_reader :sums

  def initialize
    @sums = Hash.new(0.0)
  end

  def put(ix, iy, tile, parts, dbu, clip)
    parts.each_slice(2) { |part, area| @sums[[part.left, part.bottom]] += area unless part.empty? }
  end
end

def window_starts(length)
  starts = (0..length - WINDOW).step(STEP).to_a
  starts << length - WINDOW if starts.last != length - WINDOW
  starts
end

# Area in dbu2 of the layers joined, less the slit layer, in each cell of the window grid
def cell_areas(layout, top, die, threads, layers, slit = nil)
  receiver = CellAreas.new
  tiles = RBA::TilingProcessor.new
  names = layers.each_with_index.map do |(number, datatype), index|
    tiles.input("layer#{index}", layout, top.cell_index, layout.layer(number, datatype))
    "layer#{index}"
  end
  tiles.input("slit", layout, top.cell_index, layout.layer(*slit)) if slit
  tiles.output("areas", receiver)
  tiles.tile_size(STEP * layout.dbu, STEP * layout.dbu)
  tiles.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
  tiles.frame = RBA::DBox.new(die) * layout.dbu
  tiles.threads = threads
  tiles.var("xcut", die.right - WINDOW)
  tiles.var("ycut", die.top - WINDOW)
  tiles.queue(<<~SCRIPT)
    var shapes = ((#{names.join(' + ')})#{slit ? ' - slit' : ''}) & _tile;
    var box = _tile.bbox;
    var x = (box.left < xcut && xcut < box.right) ? xcut : box.right;
    var y = (box.bottom < ycut && ycut < box.top) ? ycut : box.top;
    var parts = [Box.new(box.left, box.bottom, x, y), Box.new(x, box.bottom, box.right, y),
                 Box.new(box.left, y, x, box.top), Box.new(x, y, box.right, box.top)];
    _output(areas, [parts[0], shapes.area(parts[0]), parts[1], shapes.area(parts[1]),
                    parts[2], shapes.area(parts[2]), parts[3], shapes.area(parts[3])])
  SCRIPT
  tiles.execute("density")
  receiver.sums
end

def rule_text(rule)
  rule.max >= 100 ? "rule at least #{rule.min}%" : "rule #{rule.min} to #{rule.max}%"
end

def windows(die, cells)
  window_starts(die.width).product(window_starts(die.height)).map do |left, bottom|
    area = cells.sum do |(x, y), value|
      x >= die.left + left && x < die.left + left + WINDOW && y >= die.bottom + bottom && y < die.bottom + bottom + WINDOW ? value : 0.0
    end
    [100.0 * area / (WINDOW.to_f * WINDOW), left, bottom]
  end
end

# Name, drawn layers, slit layer, global rule, window rule, in percent
density_layers = [
  ["Activ", [[1, 0], [1, 20]], nil, 35..55, 25..65],
  ["GatPoly", [[5, 0]], nil, 15..100, nil],
  ["Metal1", [[8, 0]], [8, 24], 35..60, 25..75],
  ["Metal2", [[10, 0]], [10, 24], 35..60, 25..75],
  ["Metal3", [[30, 0]], [30, 24], 35..60, 25..75],
  ["Metal4", [[50, 0]], [50, 24], 35..60, 25..75],
  ["Metal5", [[67, 0]], [67, 24], 35..60, 25..75],
  ["TopMetal1", [[126, 0]], [126, 24], 25..70, nil],
  ["TopMetal2", [[134, 0]], [134, 24], 25..70, nil],
]
density_before = density_layers.map do |name, drawn, slit|
  [name, cell_areas(layout, top, die, fill_threads, drawn, slit)]
end.to_h

# Scratch layers, removed before writing: the inside of the seal ring, since tiles
# cut the ring and leave no hole to find, the outlines of every cell but the vias and
# the seal ring, and the outlines of the SRAMs, which carry the kit's SRAM layer (25/0)
seal_layer = layout.layer(39, 0)
inside_layer = layout.layer(1000, 0)
cells_layer = layout.layer(1001, 0)
sram_layer = layout.layer(1002, 0)
top.shapes(inside_layer).insert(RBA::Region.new(top.begin_shapes_rec(seal_layer)).merged.holes)
sram_marker = layout.layer(25, 0)
top.each_inst do |inst|
  next if inst.cell.name.start_with?("VIA") || inst.bbox.empty? || !inst.cell.bbox(seal_layer).empty?
  top.shapes(cells_layer).insert(inst.bbox)
  top.shapes(sram_layer).insert(inst.bbox) unless inst.cell.bbox(sram_marker).empty?
end
existing_cells = layout.each_cell.map(&:cell_index)

tiles(400.um)
tile_borders(10.um)
threads(fill_threads)

chip = input(1000, 0)
cells = input(1001, 0)
srams = input(1002, 0)
no_fill = input(160, 0)
trans = input(26, 0)

# Metal1 to Metal5
# Each fill shape carries a 0.21 um ring in its footprint, and the next pattern fills
# around the footprints, so shapes stay 0.42 um from each other and from the wires.
# First 3.5 um squares 1.5 um apart, then on Metal2 to Metal5 1 x 2 um bars along the
# routing direction in what is left, on two lattices half a pitch apart, between the
# wires over the rows. Metal1 gets squares only, since the cells and decaps in the
# rows hold most of it. The SRAMs block Metal1 to Metal4 in their LEF, so fill stays
# out of them there, and Metal5 fills over them.
[[8, "Metal1", nil], [10, "Metal2", :vertical], [30, "Metal3", :horizontal],
 [50, "Metal4", :vertical], [67, "Metal5", :horizontal]].each do |number, name, direction|
  metal = input(number, 0) | input(number, 2)
  keepout = trans.sized(0.79) | input(number, 23) | input(number, 24) | no_fill
  keepout |= number == 67 ? metal.sized(0.21) : metal.not_inside(srams).sized(0.21) | srams.sized(0.21)
  square = fill_pattern("#{name}Fill").shape(number, 22, box(0.0, 0.0, 3.5, 3.5)).origin(-0.21, -0.21).dim(3.92, 3.92)
  left = (chip - keepout).fill_with_left(square, hstep(5.0), vstep(5.0), origin(0.0, 0.0))
  next unless direction

  width, height = direction == :vertical ? [1.0, 2.0] : [2.0, 1.0]
  bar = fill_pattern("#{name}BarFill").shape(number, 22, box(0.0, 0.0, width, height))
                                      .origin(-0.21, -0.21).dim(width + 0.42, height + 0.42)
  shift = direction == :vertical ? [0.71, 0.0] : [0.0, 0.71]
  left = left.fill_with_left(bar, hstep(width + 0.42), vstep(height + 0.42), origin(0.0, 0.0))
  left.fill(bar, hstep(width + 0.42), vstep(height + 0.42), origin(*shift))
end

# TopMetal2: 5 x 10 um plates, 3.05 um apart. TopMetal1 stays unfilled: the pads and
# the grid give it about 31% against the global rule of 25 to 70%.
top_metal2 = input(134, 0) | input(134, 2)
top_keepout = top_metal2.sized(3.0) | trans.sized(4.9) | input(134, 23) | input(134, 24) | no_fill
plate = fill_pattern("TopMetal2Fill").shape(134, 22, box(0.0, 0.0, 5.0, 10.0))
(chip - top_keepout).fill(plate, hstep(8.05), vstep(13.05), origin(0.0, 0.0))

# Activ and GatPoly
# Only where no cell stands (the pad ring's gaps, the band between ring and core, the
# macro halos and channels without rows) and never near the monitor. Shapes and
# keep-outs are the kit's: AFil.c, c1, d, e, i and GFil.c, d, e, f, the larger where
# both name a layer, and 4.9 um from the seal ring as Seal.b asks of drawn Activ.
# Only the drawn shapes near the open area are sized, since the cells hold millions.
open_area = chip - cells - no_fill - input(39, 0).sized(4.9)
near = open_area.sized(1.5)
drawn = [[1, 0], [5, 0], [6, 0], [14, 0], [7, 21], [28, 0]].map { |number, datatype| input(number, datatype).interacting(near) }
wells = [[31, 0], [32, 0], [26, 0]].map { |number, datatype| input(number, datatype).interacting(near) }
feol = open_area - drawn.inject(:|).sized(1.1) - wells.inject(:|).sized(1.1) -
       input(46, 21).interacting(near).sized(1.5) - input(1, 23) - input(5, 23)
# Both layers share one lattice. Each 3.4 um Activ square carries a 5.0 x 1.4 um
# GatPoly bar across its middle, 0.8 um past either side against the 0.18 um of
# GFil.j, and a square without room for its bar is drawn alone. Footprints are
# given, since the default one is a whole lattice step wide.
crossed_square = fill_pattern("ActivGatPolyFill").shape(1, 22, box(0.0, 0.0, 3.4, 3.4))
                                                 .shape(5, 22, box(-0.8, 1.0, 4.2, 2.4))
                                                 .origin(-0.8, 0.0).dim(5.0, 3.4)
left = feol.fill_with_left(crossed_square, hstep(5.0, 2.5), vstep(0.0, 5.0), origin(-0.8, 0.0))
activ_square = fill_pattern("ActivFill").shape(1, 22, box(0.0, 0.0, 3.4, 3.4)).dim(3.4, 3.4)
left.fill(activ_square, hstep(5.0, 2.5), vstep(0.0, 5.0), origin(0.0, 0.0))

# Tiles place the fill cells along their borders twice. One of each is kept, in rows.
fill_cells = layout.each_cell.map(&:cell_index) - existing_cells
placements = Hash.new { |hash, index| hash[index] = {} }
doomed = []
top.each_inst do |inst|
  next unless fill_cells.include?(inst.cell_index)
  inst.cell_inst.each_trans { |placement| placements[inst.cell_index][[placement.disp.x, placement.disp.y]] = true }
  doomed << inst
end
doomed.each(&:delete)
placements.each do |index, points|
  points.keys.group_by(&:last).each do |y, row|
    xs = row.map(&:first).sort
    start = 0
    while start < xs.size
      pitch = start + 1 < xs.size ? xs[start + 1] - xs[start] : 0
      stop = start + 1
      stop += 1 while stop < xs.size && xs[stop] - xs[stop - 1] == pitch
      origin = RBA::Trans.new(xs[start], y)
      top.insert(stop - start > 1 ?
                 RBA::CellInstArray.new(index, origin, RBA::Vector.new(pitch, 0), RBA::Vector.new(0, 0), stop - start, 1) :
                 RBA::CellInstArray.new(index, origin))
      start = stop
    end
  end
end

[inside_layer, cells_layer, sram_layer].each do |layer|
  layout.clear_layer(layer)
  layout.delete_layer(layer)
end

# Figures after fill. The input has no fill, and fill keeps clear of the drawn shapes
# of its layer, so its area adds to theirs.
die_area = die.width.to_f * die.height
outside = []
density_layers.each do |name, drawn, slit, global_rule, window_rule|
  before = density_before[name]
  fill_areas = cell_areas(layout, top, die, fill_threads, [[drawn.first.first, 22]])
  after = before.merge(fill_areas) { |cell, drawn_area, fill_area| drawn_area + fill_area }
  global = [before, after].map { |areas| 100.0 * areas.values.sum / die_area }
  line = format("fill: %-9s global %5.2f%% -> %5.2f%% (%s)", name, *global, rule_text(global_rule))
  outside << "#{name} global" unless global_rule.cover?(global.last)
  if window_rule
    lowest = [before, after].map { |areas| windows(die, areas).min }
    highest = windows(die, after).max
    line += format(", lowest window %5.2f%% at (%d, %d) -> %5.2f%% at (%d, %d), highest %5.2f%% (%s)",
                   lowest[0][0], lowest[0][1] / um, lowest[0][2] / um, lowest[1][0], lowest[1][1] / um, lowest[1][2] / um,
                   highest[0], rule_text(window_rule))
    outside << "#{name} windows" unless window_rule.cover?(lowest[1][0]) && window_rule.cover?(highest[0])
  end
  puts line
end
puts outside.empty? ? "fill: every figure within the density rules" : "fill: outside the density rules: #{outside.join(', ')}"

# The output may carry a temporary suffix, so the format is named
options = RBA::SaveLayoutOptions.new
options.format = "GDS2"
layout.write($output, options)
puts "fill: #{top.name} written to #{$output}"

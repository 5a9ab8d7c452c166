# Metal fill in the design's top cell, inside the seal ring, in tiles: the kit's
# filler script takes 16 minutes on this chip on one core. TopMetal1 is left
# unfilled, since the pads and the grid already cover 69% of it against a
# maximum of 70%. Black boxes are kept clear by their NoMetFiller marks from the stream.
# Run as klayout -b -r flow/fill.drc -rd input=IN.gds -rd output=OUT.gds -rd threads=N
source($input)
layout = source.layout
top = source.cell_obj

# The inside of the seal ring, on a scratch layer that is removed before writing,
# since tiles cut the ring and leave no hole to find
inside_layer = layout.layer(1000, 0)
seal = RBA::Region.new(top.begin_shapes_rec(layout.layer(39, 0)))
top.shapes(inside_layer).insert(seal.merged.holes)

tiles(400.um)
tile_borders(10.um)
threads(($threads || 8).to_i)

chip = input(1000, 0)
trans = input(26, 0)

# Metal1 to Metal5: 3.5 um squares, 1.5 um apart and 0.42 um from other metal
[[8, "Metal1"], [10, "Metal2"], [30, "Metal3"], [50, "Metal4"], [67, "Metal5"]].each do |number, name|
  metal = input(number, 0) | input(number, 2)
  keepout = metal.sized(0.42) | trans.sized(1.0) | input(number, 23) | input(number, 24) | input(160, 0)
  square = fill_pattern("#{name}Fill").shape(number, 22, box(0.0, 0.0, 3.5, 3.5))
  (chip - keepout).fill(square, hstep(5.0), vstep(5.0), origin(0.0, 0.0))
end

# TopMetal2: 5 x 10 um plates, 3.05 um apart
top_metal2 = input(134, 0) | input(134, 2)
top_keepout = top_metal2.sized(3.0) | trans.sized(4.9) | input(134, 23) | input(134, 24) | input(160, 0)
plate = fill_pattern("TopMetal2Fill").shape(134, 22, box(0.0, 0.0, 5.0, 10.0))
(chip - top_keepout).fill(plate, hstep(8.05), vstep(13.05), origin(0.0, 0.0))

layout.clear_layer(inside_layer)
layout.delete_layer(inside_layer)
# The output may carry a temporary suffix, so the format is named
options = RBA::SaveLayoutOptions.new
options.format = "GDS2"
layout.write($output, options)
puts "fill: #{top.name} written to #{$output}"

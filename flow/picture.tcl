# Layout picture from a DEF

set level $::env(LEVEL)
set def_file $::env(DEF)
set image $::env(IMAGE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the libraries the DEF refers to
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
if {$level eq "hdrcache"} {
  read_lef [file join [file dirname $def_file] .. hdr_slice views hdr_slice.lef]
}
read_def $def_file

# Draw the whole die at about 800 pixels across, or the width given
set pixels 800
if {[info exists ::env(PIXELS)]} {
  set pixels $::env(PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$width_um / double($pixels)}]
save_image -resolution $resolution $image
puts "Wrote $image"

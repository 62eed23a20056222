# Reserved Metal5 tracks cut out of the abstract's obstructions
#
# The abstract closes the inside of the block on every layer, so the chip's
# router would find the reserved tracks blocked too. We cut a band out of each
# Metal5 obstruction around each reserved track, as wide as a minimum wire
# plus its spacing on both sides. The routed layout keeps the same band clear,
# which the rules check of the routed block shows.
source [file join [file dirname [info script]] reserved_tracks.tcl]

proc open_reserved_tracks { lef_file } {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set units [$block getDefUnits]
  set spacing [$metal5 getSpacing]
  set half_band [expr { double([$metal5 getWidth] / 2 + $spacing) / $units }]
  set tracks {}
  foreach y [reserved_track_positions $block] {
    lappend tracks [expr { double($y) / $units }]
  }

  set in_file [open $lef_file r]
  set lines [split [read $in_file] "\n"]
  close $in_file

  set output {}
  set in_obstruction 0
  set on_metal5 0
  set cut_count 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if { $keyword eq "OBS" } {
      set in_obstruction 1
    } elseif { $in_obstruction && $keyword eq "END" } {
      set in_obstruction 0
      set on_metal5 0
    } elseif { $in_obstruction && $keyword eq "LAYER" } {
      set on_metal5 [expr { [lindex $words 1] eq "Metal5" }]
    }
    if { !($in_obstruction && $on_metal5 && $keyword eq "RECT") } {
      lappend output $line
      continue
    }

    # Pieces of the rectangle between the bands
    lassign [lrange $words 1 4] x1 y1 x2 y2
    set bottom $y1
    foreach track $tracks {
      set band_low [expr { $track - $half_band }]
      set band_high [expr { $track + $half_band }]
      if { $band_high <= $bottom || $band_low >= $y2 } {
        continue
      }
      if { $band_low > $bottom } {
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $bottom $x2 $band_low]
      }
      set bottom $band_high
      incr cut_count
    }
    if { $bottom < $y2 } {
      lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $bottom $x2 $y2]
    }
  }

  set out_file [open $lef_file w]
  puts -nonewline $out_file [join $output "\n"]
  close $out_file
  utl::info FLW 902 "Opened $cut_count reserved Metal5 track crossings in [file tail $lef_file]."
  if { $cut_count == 0 } {
    utl::error FLW 903 "No Metal5 obstruction of the abstract crosses a reserved track."
  }
}

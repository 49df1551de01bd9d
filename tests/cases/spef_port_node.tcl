# A copy of a level's signoff output whose parasitics misname the port node of every port net in
# that net's capacitances, as a reading that drops the capacitance on a block's port nodes would
# leave them: each port net's D_NET total still counts it.
set source_folder $::env(CASE_IN)
set folder $::env(CASE_OUT)
file delete -force $folder
file mkdir $folder/layout $folder/parasitics
file copy $source_folder/layout/final.v $folder/layout/final.v

foreach spef [glob $source_folder/parasitics/*.spef] {
  set input [open $spef]
  set output [open $folder/parasitics/[file tail $spef] w]
  set section ""
  set port ""
  set renamed 0
  set nets 0
  while {[gets $input line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      set section conn
      set port ""
    } elseif {$section eq "conn" && $port eq "" && [regexp {^\*P (\S+)} $line -> name]} {
      set port $name
      incr nets
    } elseif {$line eq "*CAP"} {
      set section cap
    } elseif {[string index $line 0] eq "*"} {
      if {$line in {*RES *INDUC *END}} {
        set section ""
      }
    } elseif {$section eq "cap" && $port ne ""} {
      set fields [split $line " "]
      set index [lsearch -exact $fields $port]
      if {$index > 0} {
        lset fields $index ${port}_lost
        set line [join $fields " "]
        incr renamed
      }
    }
    puts $output $line
  }
  close $input
  close $output
  if {$renamed == 0} {
    puts "no port net with capacitance on its port node in $spef"
    exit 1
  }
  puts "[file tail $spef]: the port nodes of $nets port nets renamed in $renamed capacitances"
}

# Parasitics of the routed design at the slow and fast corners

# The layout is extracted in OpenROAD from its DEF, as sign-off extracts it. The layout tool's own extraction read up
# to 6 ps more hold slack than sign-off at the worst SRAM write-data endpoints, and the platform's setRC.tcl has set
# its via resistance to a tenth of the LEF's, which had read 40 ps more. The rules are nominal, so each corner scales
# capacitance in the SPEF's unit: 1.12 at slow, 0.88 at fast, and 1 for the typical corner's file.
set corner_capacitance {slow 1.12 fast 0.88}

proc extract_routed {prefix} {
  global corner_capacitance
  write_def ${prefix}_rcx.def
  set ::env(RCX_DEF) ${prefix}_rcx.def
  set ::env(RCX_SPEF) $prefix.spef
  exec openroad -exit -no_init -no_splash -threads 1 -log $prefix.rcx.log flow/rcx.tcl > /dev/null 2>@1
  file delete ${prefix}_rcx.def
  foreach {corner scale} $corner_capacitance {
    set source [open $prefix.spef]
    set target [open ${prefix}_$corner.spef w]
    fconfigure $source -translation binary -buffersize 4194304
    fconfigure $target -translation binary -buffersize 4194304
    set scaled 0
    while {[gets $source line] >= 0} {
      if {!$scaled && [string match "\*C_UNIT *" $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
        puts $target $line
        fcopy $source $target
        break
      }
      puts $target $line
    }
    close $source
    close $target
    if {!$scaled} {
      error "extract_routed: no *C_UNIT line in $prefix.spef"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

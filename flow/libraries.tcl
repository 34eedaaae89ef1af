set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)

set flavours {L R SL}
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeram7_256x32}

# The kit's Liberty has timing groups on output pins, and arcs that differ between corners.
suppress_message STA 1212
suppress_message STA 1111

# slow and fast corners
# The SRAM views are typical only and serve both corners, under a 10% derate in the
# constraints. A report at SS alone sets corners to slow before it sources this file.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach {corner kit} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach flavour $flavours {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${kit}_nldm_$release
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

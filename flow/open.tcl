# Libraries and corners
source flow/config.tcl
set_thread_count $::env(THREADS)

# Silence the kit Liberty notes on output-pin timing groups and corner mismatches.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# physical views
read_lef $tech_lef
foreach tag $vt_lef_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

# timing views at the slow and fast corners, macros typical at both
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt $vt_lib_tags {
    foreach family $cell_families {
      set name $lib_dir/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_[dict get $lib_dates $family].lib
      if {$family ne "SEQ"} {
        append name .gz
      }
      read_liberty -corner $corner $name
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

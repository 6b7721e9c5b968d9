# Read the SDC and stop on any name that matches nothing

utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^.*(WARNING|ERROR) STA-.*$} $sdc_messages]
if {[llength $sdc_warnings]} {
  utl::error FLW 1 "the SDC did not read cleanly:\n[join $sdc_warnings \n]"
}

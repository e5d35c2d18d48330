# KIT LIBRARIES

# The kit's combinational files hold timing groups on output ports, which
# the reader skips with a warning each
suppress_msg 1212

# LVT and RVT, as the flow maps them, at one corner (SS or FF). The
# sequential files come from the copy that views.sh makes.
set library_files {
    AO_%sVT_%s_nldm_211120.lib.gz
    INVBUF_%sVT_%s_nldm_220122.lib.gz
    OA_%sVT_%s_nldm_211120.lib.gz
    SIMPLE_%sVT_%s_nldm_211120.lib.gz
}
foreach threshold {L R} {
    foreach pattern $library_files {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $threshold $corner]
    }
    read_liberty $sequential/asap7sc7p5t_SEQ_${threshold}VT_${corner}_nldm_220123.lib
}

# The macros have only a typical view, which serves both corners
foreach macro {fakeregfile_32x46 fakeram7_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Slow and fast corners

# Read each corner's cell libraries in every Vt
define_corners {*}[dict keys $corners]
set lib_dir $platform/lib/NLDM
dict for {corner suffix} $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
}

# Give both corners the one view of each SRAM, found in the database
# The SRAM models are typical only. The constraints derate them by 10%.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            dict for {corner suffix} $corners {
                read_liberty -corner $corner $lib_dir/[$master getName].lib
            }
        }
    }
}

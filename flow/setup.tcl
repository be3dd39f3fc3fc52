# Technology set-up for dse

source flow/config.tcl

# Take a derivative's settings
# The product dse, the L of release 2.0, has the settings above. A
# derivative's own file is read over them, so the two layouts share every
# setting that the derivative does not name.
set product dse
if {[info exists ::env(DSE_PRODUCT)] && $::env(DSE_PRODUCT) ne ""} {
    set product $::env(DSE_PRODUCT)
}
if {$product ne "dse"} {
    set product_settings flow/product_$product.tcl
    if {![file exists $product_settings]} {
        error "setup: no settings $product_settings for product $product"
    }
    puts "setup: settings of product $product from $product_settings"
    source $product_settings
}

# Take the settings of a test run
# A test names a file of changed settings, which is read over the flow's own.
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
    puts "setup: settings from $::env(FLOW_CONFIG)"
    source $::env(FLOW_CONFIG)
}

# Copy the platform
# The kit ships memory views that this design must never use. Only the masters
# listed in the settings are copied, so any other memory fails to link.
set platform_source $::env(FLOW_HOME)/platforms/$platform_name
set platform_dir $build_root/platform/$platform_name

proc copy_platform_file {source target} {
    if {[file exists $target] && [file size $target] == [file size $source]} {
        return
    }
    file mkdir [file dirname $target]
    file copy -force $source $target
}

set copied 0
set skipped 0
foreach source [exec find $platform_source -type f] {
    set relative [string range $source [string length $platform_source]+1 end]
    set base [lindex [split [file tail $relative] .] 0]
    if {[string match fake* $base] && $base ni $macro_masters} {
        incr skipped
        continue
    }
    copy_platform_file $source $platform_dir/$relative
    incr copied
}
puts "setup: platform copy in $platform_dir ($copied files, $skipped memory views left out)"

# Remove stale memory views
foreach view [glob -nocomplain $platform_dir/lef/fake* $platform_dir/lib/*/fake* $platform_dir/verilog/fake* $platform_dir/gds/fake*] {
    set base [lindex [split [file tail $view] .] 0]
    if {$base ni $macro_masters} {
        file delete $view
    }
}

# List technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir $platform_dir/lib/NLDM
set cell_lefs {}
foreach vt [list $vt_main $vt_fast] {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

proc corner_libs {corner} {
    global lib_dir vt_main vt_fast macro_masters
    set libs {}
    foreach vt [list $vt_main $vt_fast] {
        foreach group {AO OA SIMPLE INVBUF} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
        }
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
    }
    foreach master $macro_masters {
        lappend libs $lib_dir/$master.lib
    }
    return $libs
}

foreach view [list $tech_lef {*}$cell_lefs {*}$macro_lefs {*}[corner_libs $corner_slow]] {
    if {![file exists $view]} {
        error "setup: missing view $view"
    }
}

# Read views
proc read_views {corner} {
    global tech_lef cell_lefs macro_lefs platform_dir
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# Set wire parasitics
# The layer resistance is given per um of a minimum-width wire, in the units
# of the Liberty read first, and the drop analysis turns it back into ohms a
# square.
proc set_parasitics {} {
    global platform_dir mesh_layers mesh_sheet_resistance
    source $platform_dir/setRC.tcl
    set tech [[ord::get_db] getTech]
    foreach name $mesh_layers {
        set layer [$tech findLayer $name]
        set minimum_width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
        set per_um [expr {$mesh_sheet_resistance / $minimum_width / [sta::unit_scale resistance]}]
        set_layer_rc -layer $name -resistance $per_um -capacitance 1.4e-01
    }
}

# Stop on an unconnected supply pin
# Cells made after the grid, such as scan and port buffers, join the supply
# nets only through global_connect.
proc check_supply_pins {stage} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$unconnected < 10} {
                    puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                }
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$stage: $unconnected supply pins unconnected"
    }
    puts "$stage: every supply pin connected"
}

# Stop on a constraint that matches nothing
proc read_constraints {files} {
    foreach sdc $files {
        if {![file exists $sdc]} {
            error "setup: missing constraints $sdc"
        }
        utl::teeStringBegin
        read_sdc $sdc
        set messages [utl::teeStringEnd]
        set warnings [regexp -all -inline {\[(?:WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages]
        if {[llength $warnings]} {
            error "setup: [llength $warnings] problems reading $sdc"
        }
        puts "setup: read $sdc"
    }
}

# Stop on an unconstrained endpoint
proc check_constraints {stage} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set report [utl::teeStringEnd]
    if {[regexp {[Uu]nconstrained|[Uu]nclocked|[Nn]o clock|loop} $report]} {
        error "$stage: constraint check failed"
    }
    puts "$stage: every endpoint constrained and clocked"
}

# Find the stage inputs
proc stage_input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# make check-eco-proof: the ECO's proof (flow/eco_proof.tcl) on the placed
# database. A swap of one cell, a register or a clock gate to its
# threshold-voltage twin must pass; a moved cell, a swap to another cell, an
# added cell, a changed wire and a removed cell must each be refused with its
# own message.

read_db $::env(L1D_PLACED_ODB)
source flow/eco_proof.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc expect_refusal {label pattern} {
    global block before
    if {![catch {eco_prove $block $before} message]} {
        error "check-eco-proof: $label was not refused"
    }
    if {![string match $pattern $message]} {
        error "check-eco-proof: $label was refused for another reason: $message"
    }
    puts "check-eco-proof: $label refused: $message"
}

# a placed INVx1 in LVT, and its SLVT twin
set inst ""
foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] eq "INVx1_ASAP7_75t_L"} {
        set inst $candidate
        break
    }
}
if {$inst eq ""} {
    error "check-eco-proof: no INVx1_ASAP7_75t_L in the placed database"
}
set lvt [$inst getMaster]
set slvt [$db findMaster INVx1_ASAP7_75t_SL]
set before [eco_record $block]

# the good case: one swap to the twin
$inst swapMaster $slvt
set swapped [eco_prove $block $before]
if {$swapped != 1} {
    error "check-eco-proof: one swap to the twin counted as $swapped"
}
puts "check-eco-proof: a swap to the twin passes (1 cell)"
$inst swapMaster $lvt

# a register and a clock gate, which the ECO swaps at the ends of a path,
# pass as twins too
foreach {from to} {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL} {
    set end ""
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getName] eq $from} {
            set end $candidate
            break
        }
    }
    if {$end eq ""} {
        error "check-eco-proof: no $from in the placed database"
    }
    $end swapMaster [$db findMaster $to]
    if {[eco_prove $block $before] != 1} {
        error "check-eco-proof: the swap of [$end getName] to $to does not pass as one twin swap"
    }
    $end swapMaster [$db findMaster $from]
    puts "check-eco-proof: a swap of $from to its twin passes"
}

# a cell moved by one site
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
expect_refusal "a moved cell" "*moved*"
$inst setLocation $x $y

# a swap to a cell that is not the twin
$inst swapMaster [$db findMaster INVx2_ASAP7_75t_L]
expect_refusal "a swap to INVx2" "*not its twin*"
$inst swapMaster $lvt

# an added cell
set added [odb::dbInst_create $block $lvt eco_proof_added]
expect_refusal "an added cell" "*was added*"
odb::dbInst_destroy $added

# a wire on a net that had none
set net [[$inst findITerm Y] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$db getTech] findLayer M2] ROUTED
$encoder addPoint 1000 1000
$encoder addPoint 2000 1000
$encoder end
expect_refusal "a changed wire" "*wire of net*"
odb::dbWire_destroy $wire

# the unchanged database passes with no swap
if {[eco_prove $block $before] != 0} {
    error "check-eco-proof: the restored database counts swaps"
}

# a removed cell
odb::dbInst_destroy $inst
expect_refusal "a removed cell" "*removed*"
puts "check-eco-proof: passes on the good case and refuses each bad one"

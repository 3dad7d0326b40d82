include = "signoff/tru.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tru/synth.v"
odb = "build/tru/final.odb"
gds = "build/tru/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "degraded"
sdc = ["constraints/degraded.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# scan shift at 100 MHz: every port, scan_in and scan_out included, gets 40% of the tclk period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# inputs that no register or datapath reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the registers give every access the same response, whatever its protection type"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 19, so those data bits and the strobe of byte 3 are not read"

[[allow]]
what = "unread_input"
names = ["tap_hdr[100]", "tap_hdr[101]", "tap_hdr[102]", "tap_hdr[103]", "tap_hdr[104]", "tap_hdr[105]", "tap_hdr[106]", "tap_hdr[107]", "tap_hdr[108]", "tap_hdr[109]", "tap_hdr[110]", "tap_hdr[111]", "tap_hdr[112]", "tap_hdr[113]", "tap_hdr[114]", "tap_hdr[115]", "tap_hdr[116]", "tap_hdr[117]", "tap_hdr[118]", "tap_hdr[119]", "tap_hdr[120]", "tap_hdr[121]", "tap_hdr[122]", "tap_hdr[123]", "tap_hdr[124]", "tap_hdr[125]", "tap_hdr[126]", "tap_hdr[127]", "tap_hdr[12]", "tap_hdr[13]", "tap_hdr[14]", "tap_hdr[15]", "tap_hdr[18]", "tap_hdr[20]", "tap_hdr[21]", "tap_hdr[22]", "tap_hdr[24]", "tap_hdr[44]", "tap_hdr[48]", "tap_hdr[49]", "tap_hdr[50]", "tap_hdr[51]", "tap_hdr[52]", "tap_hdr[53]", "tap_hdr[54]", "tap_hdr[55]", "tap_hdr[56]", "tap_hdr[57]", "tap_hdr[58]", "tap_hdr[59]", "tap_hdr[60]", "tap_hdr[61]", "tap_hdr[62]", "tap_hdr[63]", "tap_hdr[64]", "tap_hdr[65]", "tap_hdr[66]", "tap_hdr[67]", "tap_hdr[68]", "tap_hdr[69]", "tap_hdr[70]", "tap_hdr[71]", "tap_hdr[96]", "tap_hdr[97]", "tap_hdr[98]", "tap_hdr[99]"]
reason = "a completion is retired by its Fmt, Type, Length, Status, Byte Count, Requester ID and Tag alone; TD, EP, TC, the attributes, the Type bit that marks a locked completion, BCM, the Completer ID, the Lower Address with its reserved bit and the fourth dword are not read"

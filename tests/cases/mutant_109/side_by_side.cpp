// ----------------------------------------------------------------------------
// side_by_side.cpp : original and mutant Duskwing from one stimulus
// ----------------------------------------------------------------------------

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_syms.h"
#include "Vorig.h"
#include "Vmut.h"

// ============================================================================
// Settings
// ============================================================================

struct Settings {
    uint64_t seed   = 1;
    uint64_t cycles = 100000;
    bool     probe  = false;
};

static Settings settings;

// ============================================================================
// Internal observation points
// ============================================================================

// Internals are found through the scopes that observe.vlt makes public, so
// the harness reads them the same way in both models whatever class
// Verilator gives each parameterization of the slice.
struct Probe {
    const char* scope;
    const char* name;
    bool        strong;
    void*       orig  = nullptr;
    void*       mut   = nullptr;
    size_t      bytes = 0;
};

static std::vector<Probe> probes = {
    {"TOP.duskwing.u_slice1.u_power",  "step",                 true},
    {"TOP.duskwing.u_slice1.u_power",  "power",                true},
    {"TOP.duskwing.u_slice1.u_power",  "epsilon",              true},
    {"TOP.duskwing.u_slice1.u_power",  "denominator",          false},
    {"TOP.duskwing.u_slice1.u_power",  "leading_zeros",        true},
    {"TOP.duskwing.u_slice1.u_power",  "exponent",             true},
    {"TOP.duskwing.u_slice1.u_power",  "divisor",              true},
    {"TOP.duskwing.u_slice1.u_power",  "quotient",             true},
    {"TOP.duskwing.u_slice1.u_step",   "step_valid",           true},
    {"TOP.duskwing.u_slice1.u_step",   "step_i",               true},
    {"TOP.duskwing.u_slice1.u_step",   "step_q",               true},
    {"TOP.duskwing.u_slice1.u_update", "gain_i",               true},
    {"TOP.duskwing.u_slice1.u_update", "gain_q",               true},
    {"TOP.duskwing.u_slice1",          "running",              true},
    {"TOP.duskwing.u_slice1",          "update_write_enable",  true},
    {"TOP.duskwing.u_slice1",          "update_write_address", true},
    {"TOP.duskwing.u_slice1",          "update_write_data",    true},
};

static void* find_variable(VerilatedContext* context, const char* scope, const char* name, size_t* bytes) {
    const VerilatedScope* found = context->scopeFind(scope);
    if (!found) {
        std::fprintf(stderr, "ERROR scope %s not found\n", scope);
        std::exit(2);
    }
    const VerilatedVar* variable = found->varFind(name);
    if (!variable) {
        std::fprintf(stderr, "ERROR %s.%s not public\n", scope, name);
        std::exit(2);
    }
    *bytes = variable->totalSize();
    return variable->datap();
}

static uint64_t low_word(const void* data, size_t bytes) {
    uint64_t value = 0;
    std::memcpy(&value, data, bytes < 8 ? bytes : 8);
    return value;
}

// ============================================================================
// Ports
// ============================================================================

struct Inputs {
    uint8_t  clk         = 0;
    uint8_t  clk_axi_en  = 0;
    uint8_t  rst_core_n  = 0;
    uint8_t  rst_axi_n   = 0;
    uint8_t  tx_valid    = 0;
    uint32_t tx_data     = 0;
    uint8_t  rx_valid[4] = {0, 0, 0, 0};
    uint32_t rx_data[4]  = {0, 0, 0, 0};
    uint8_t  awvalid     = 0;
    uint16_t awaddr      = 0;
    uint8_t  wvalid      = 0;
    uint32_t wdata       = 0;
    uint8_t  wstrb       = 0;
    uint8_t  bready      = 0;
    uint8_t  arvalid     = 0;
    uint16_t araddr      = 0;
    uint8_t  rready      = 0;
};

template <class Model>
static void drive(Model* m, const Inputs& in) {
    m->clk         = in.clk;
    m->clk_axi_en  = in.clk_axi_en;
    m->rst_core_n  = in.rst_core_n;
    m->rst_axi_n   = in.rst_axi_n;
    m->tx_valid    = in.tx_valid;
    m->tx_data     = in.tx_data;
    m->rx0_valid   = in.rx_valid[0];
    m->rx0_data    = in.rx_data[0];
    m->rx1_valid   = in.rx_valid[1];
    m->rx1_data    = in.rx_data[1];
    m->rx2_valid   = in.rx_valid[2];
    m->rx2_data    = in.rx_data[2];
    m->rx3_valid   = in.rx_valid[3];
    m->rx3_data    = in.rx_data[3];
    m->axi_awvalid = in.awvalid;
    m->axi_awaddr  = in.awaddr;
    m->axi_wvalid  = in.wvalid;
    m->axi_wdata   = in.wdata;
    m->axi_wstrb   = in.wstrb;
    m->axi_bready  = in.bready;
    m->axi_arvalid = in.arvalid;
    m->axi_araddr  = in.araddr;
    m->axi_rready  = in.rready;
    m->scan_en     = 0;
    m->test_mode   = 0;
    m->scan_in     = 0;
}

static const char* output_names[] = {
    "cancel0_valid", "cancel0_data", "cancel1_valid", "cancel1_data",
    "cancel2_valid", "cancel2_data", "cancel3_valid", "cancel3_data",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready",
    "axi_rvalid", "axi_rdata", "axi_rresp", "scan_out",
};

constexpr int OUTPUTS = sizeof(output_names) / sizeof(output_names[0]);

template <class Model>
static void outputs(Model* m, uint64_t* value) {
    value[0]  = m->cancel0_valid;
    value[1]  = m->cancel0_data;
    value[2]  = m->cancel1_valid;
    value[3]  = m->cancel1_data;
    value[4]  = m->cancel2_valid;
    value[5]  = m->cancel2_data;
    value[6]  = m->cancel3_valid;
    value[7]  = m->cancel3_data;
    value[8]  = m->axi_awready;
    value[9]  = m->axi_wready;
    value[10] = m->axi_bvalid;
    value[11] = m->axi_bresp;
    value[12] = m->axi_arready;
    value[13] = m->axi_rvalid;
    value[14] = m->axi_rdata;
    value[15] = m->axi_rresp;
    value[16] = m->scan_out;
}

// ============================================================================
// Register map
// ============================================================================

constexpr uint16_t ADDRESS_ID       = 0x000;
constexpr uint16_t ADDRESS_CONTROL  = 0x004;
constexpr uint16_t ADDRESS_STATUS   = 0x008;
constexpr uint16_t ADDRESS_DELAY    = 0x010;

static uint16_t nco_address(int k)     { return 0x100 + 0x20 * k; }
static uint16_t mu_address(int k)      { return 0x104 + 0x20 * k; }
static uint16_t epsilon_address(int k) { return 0x108 + 0x20 * k; }
static uint16_t window_address(int k)  { return 0x200 + 0x10 * k; }
static uint16_t power_low(int k)       { return 0x204 + 0x10 * k; }
static uint16_t power_high(int k)      { return 0x208 + 0x10 * k; }

// ============================================================================
// Scenario actions
// ============================================================================

enum class Kind { Write, Read, Wait, CoreReset, AxiReset, Traffic, ForceEpsilon };

enum class Traffic { Gauss, FullScale, Zero, Uniform };

struct Action {
    Kind     kind;
    uint32_t a = 0;
    uint32_t b = 0;
    uint32_t c = 0;
};

struct Counters {
    uint64_t episodes[16]       = {};
    uint64_t output_compares    = 0;
    uint64_t slice1_frames      = 0;
    uint64_t zero_substitutes   = 0;
    uint64_t read_cycles        = 0;
    uint64_t adapt_steps        = 0;
    uint64_t tap_writes         = 0;
    uint64_t denominator_diffs  = 0;
    uint64_t denominator_read_diffs = 0;
    uint64_t strong_diffs       = 0;
    uint64_t running_cycles     = 0;
    uint64_t cut_in_steps       = 0;
    uint64_t epsilon_changes    = 0;
    uint64_t epsilon_changes_running = 0;
    uint64_t core_resets        = 0;
    uint64_t axi_resets         = 0;
    uint64_t writes             = 0;
    uint64_t slverr_writes      = 0;
    uint64_t reads              = 0;
    uint64_t aborted            = 0;
    uint64_t forced             = 0;
    uint64_t full_scale_cycles  = 0;
    uint64_t zero_cycles        = 0;
    uint64_t cancelled[4]       = {};
};

static const char* episode_names[] = {
    "steady", "slice1_reconfig", "other_reconfig", "quick_toggle", "core_reset",
    "axi_reset", "both_resets", "zero_input", "full_scale", "epsilon_refused",
    "reference_toggle", "probe_epsilon",
};

constexpr int EPISODES = sizeof(episode_names) / sizeof(episode_names[0]);

// ============================================================================
// Bench
// ============================================================================

class Bench {
public:
    Bench() : random_(settings.seed) {
        orig_context_ = std::make_unique<VerilatedContext>();
        mut_context_  = std::make_unique<VerilatedContext>();
        orig_ = std::make_unique<Vorig>(orig_context_.get(), "TOP");
        mut_  = std::make_unique<Vmut>(mut_context_.get(), "TOP");
        for (Probe& p : probes) {
            size_t bytes_mut;
            p.orig = find_variable(orig_context_.get(), p.scope, p.name, &p.bytes);
            p.mut  = find_variable(mut_context_.get(), p.scope, p.name, &bytes_mut);
            if (bytes_mut != p.bytes) {
                std::fprintf(stderr, "ERROR %s.%s differs in size between the models\n", p.scope, p.name);
                std::exit(2);
            }
        }
        size_t bytes;
        epsilon_orig_ = find_variable(orig_context_.get(), "TOP.duskwing.u_registers", "epsilon", &bytes);
        epsilon_mut_  = find_variable(mut_context_.get(), "TOP.duskwing.u_registers", "epsilon", &bytes);
        for (int k = 0; k < 4; ++k) {
            rx_phase_[k] = uniform(36);
        }
        tx_phase_ = uniform(9);
        for (int k = 0; k < 4; ++k) {
            leak_[k] = 0.1 + 0.8 * std::uniform_real_distribution<double>(0.0, 1.0)(random_);
        }
        configure_all();
        push(Kind::Wait, 2000);
    }

    int run();
    void report(int status);

private:
    // Random helpers
    uint32_t uniform(uint32_t n) { return static_cast<uint32_t>(random_() % n); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random_) < p; }
    uint32_t between(uint32_t low, uint32_t high) { return low + uniform(high - low + 1); }

    uint32_t random_epsilon() {
        switch (uniform(8)) {
            case 0:  return 0;
            case 1:  return 1;
            case 2:  return between(2, 255);
            case 3:  return between(256, 65535);
            case 4:  return 0xFFFFFFFFu;
            case 5:  return 1u << uniform(32);
            default: return static_cast<uint32_t>(random_());
        }
    }

    uint32_t random_mu() {
        switch (uniform(6)) {
            case 0:  return 32768;
            case 1:  return between(1, 64);
            case 2:  return 65535;
            default: return between(256, 16384);
        }
    }

    // Scenario
    void plan_episode();
    void configure_all();
    void push(Kind kind, uint32_t a = 0, uint32_t b = 0, uint32_t c = 0) { queue_.push_back({kind, a, b, c}); }
    void write(uint16_t address, uint32_t data, uint8_t strobe = 0xF) { push(Kind::Write, address, data, strobe); }
    void read(uint16_t address) { push(Kind::Read, address); }
    void set_control(uint32_t value) { control_ = value & 0x1FF; write(ADDRESS_CONTROL, control_); }
    void advance_actions();

    // Pins
    void traffic_step();
    uint32_t sample(uint32_t scale_shift);
    void axi_step();
    void reset_step();

    // Comparison
    bool compare_outputs(const char* phase);
    void compare_internals();
    void force_epsilon(uint32_t value);

    std::mt19937_64                   random_;
    std::unique_ptr<VerilatedContext> orig_context_;
    std::unique_ptr<VerilatedContext> mut_context_;
    std::unique_ptr<Vorig>            orig_;
    std::unique_ptr<Vmut>             mut_;
    void*                             epsilon_orig_;
    void*                             epsilon_mut_;

    Inputs   in_;
    uint64_t cycle_ = 0;
    Counters count_;

    // Scenario state
    std::deque<Action> queue_;
    uint64_t wait_until_   = 0;
    uint32_t control_      = 0;
    uint32_t epsilon_[4]   = {1, 1, 1, 1};
    Traffic  traffic_      = Traffic::Gauss;
    uint32_t sigma_        = 1000;
    double   leak_[4]      = {0.5, 0.5, 0.5, 0.5};
    uint32_t tx_phase_     = 0;
    uint32_t rx_phase_[4]  = {};
    int32_t  tx_history_[4][2] = {};
    uint64_t rx_extra_at_[4]   = {~0ull, ~0ull, ~0ull, ~0ull};

    // Resets
    uint64_t core_assert_at_  = 0;
    uint64_t core_release_at_ = 16;
    uint64_t axi_assert_at_   = 0;
    uint64_t axi_release_at_  = 16;
    uint64_t axi_edges_since_release_ = 0;

    // AXI master
    bool     op_active_ = false;
    Action   op_{};
    bool     need_aw_ = false, need_w_ = false, need_ar_ = false, need_b_ = false, need_r_ = false;
    bool     hs_aw_ = false, hs_w_ = false, hs_ar_ = false, hs_b_ = false, hs_r_ = false;
    uint64_t op_issue_ = 0;

    // First internal difference
    bool     internal_seen_ = false;
    uint64_t last_epsilon_  = 0;
};

// ============================================================================
// Scenario planning
// ============================================================================

void Bench::configure_all() {
    write(ADDRESS_DELAY, between(0, 40) | (uniform(64) << 8));
    for (int k = 0; k < 4; ++k) {
        write(nco_address(k), chance(0.3) ? 0 : static_cast<uint32_t>(random_()));
        write(mu_address(k), random_mu());
        epsilon_[k] = random_epsilon();
        write(epsilon_address(k), epsilon_[k]);
        write(window_address(k), chance(0.2) ? 0 : between(1, 300));
    }
    uint32_t slices = chance(0.8) ? 0xF : (uniform(16) | 0x2);
    uint32_t adapt  = chance(0.8) ? 0xF : uniform(16);
    set_control(1 | (slices << 1) | (adapt << 5));
}

void Bench::plan_episode() {
    static const double weight[EPISODES] = {4, 3, 1, 1, 1.5, 1.5, 1, 1, 1, 1, 0.5, 0};
    double w[EPISODES];
    std::memcpy(w, weight, sizeof(w));
    if (settings.probe) {
        w[11] = 3;
    }
    std::discrete_distribution<int> pick(w, w + EPISODES);
    int episode = pick(random_);
    count_.episodes[episode]++;

    switch (episode) {
        // Traffic with reads, window changes and ADAPT changes
        case 0: {
            static const uint32_t sigmas[] = {30, 300, 1000, 4000, 12000};
            push(Kind::Traffic, uniform(4) == 0 ? static_cast<uint32_t>(Traffic::Uniform)
                                                : static_cast<uint32_t>(Traffic::Gauss),
                 sigmas[uniform(5)]);
            int steps = between(2, 8);
            for (int i = 0; i < steps; ++i) {
                push(Kind::Wait, between(200, 3000));
                switch (uniform(5)) {
                    case 0:  read(power_low(uniform(4))); read(power_high(uniform(4))); break;
                    case 1:  read(ADDRESS_STATUS); read(ADDRESS_CONTROL); break;
                    case 2:  write(window_address(uniform(4)), between(0, 200)); break;
                    case 3:  set_control(control_ ^ (1u << (5 + uniform(4)))); break;
                    default: read(epsilon_address(1)); read(ADDRESS_ID); break;
                }
            }
            break;
        }

        // Slice 1 disabled mid-traffic, EPSILON and MU changed, enabled again
        case 1: {
            set_control(control_ & ~0x4u);
            push(Kind::Wait, between(0, 400));
            epsilon_[1] = random_epsilon();
            write(epsilon_address(1), epsilon_[1], chance(0.2) ? uniform(16) : 0xF);
            write(mu_address(1), random_mu());
            if (chance(0.3)) {
                write(nco_address(1), static_cast<uint32_t>(random_()));
            }
            if (chance(0.5)) {
                read(epsilon_address(1));
            }
            set_control(control_ | 0x4u | (chance(0.8) ? 0x40u : 0));
            push(Kind::Wait, between(300, 6000));
            break;
        }

        // Another slice, or several at once, reconfigured the same way
        case 2: {
            uint32_t mask = (uniform(15) + 1) << 1;
            set_control(control_ & ~mask);
            push(Kind::Wait, between(0, 200));
            for (int k = 0; k < 4; ++k) {
                if (mask & (2u << k)) {
                    epsilon_[k] = random_epsilon();
                    write(epsilon_address(k), epsilon_[k]);
                    write(mu_address(k), random_mu());
                }
            }
            set_control(control_ | mask);
            push(Kind::Wait, between(300, 4000));
            break;
        }

        // Disable and enable in back-to-back writes
        case 3:
            push(Kind::Wait, between(0, 60));
            set_control(control_ & ~0x4u);
            set_control(control_ | 0x4u);
            push(Kind::Wait, between(300, 3000));
            break;

        // Core reset alone, anywhere in a frame
        case 4:
            push(Kind::Wait, between(0, 80));
            push(Kind::CoreReset, between(8, 64));
            push(Kind::Wait, between(400, 5000));
            break;

        // AXI reset alone, possibly during a transfer, then configuration
        case 5:
            if (chance(0.5)) {
                read(power_low(1));
                write(mu_address(1), random_mu());
            }
            push(Kind::AxiReset, between(8, 40), between(0, 20));
            configure_all();
            push(Kind::Wait, between(400, 5000));
            break;

        // Both resets, in either order and overlapping
        case 6:
            push(Kind::Wait, between(0, 40));
            push(Kind::CoreReset, between(8, 64), between(0, 30));
            push(Kind::AxiReset, between(8, 64), between(0, 30));
            configure_all();
            push(Kind::Wait, between(400, 5000));
            break;

        // Zero reference with EPSILON 0, so the sum is zero and 1 is taken
        case 7:
            set_control(control_ & ~0x4u);
            epsilon_[1] = 0;
            write(epsilon_address(1), 0);
            push(Kind::Traffic, static_cast<uint32_t>(Traffic::Zero));
            set_control(control_ | 0x4u | (chance(0.8) ? 0x40u : 0));
            push(Kind::Wait, between(3000, 12000));
            if (chance(0.5)) {
                push(Kind::Traffic, static_cast<uint32_t>(Traffic::Gauss), 20);
                push(Kind::Wait, between(500, 3000));
                push(Kind::Traffic, static_cast<uint32_t>(Traffic::Zero));
                push(Kind::Wait, between(3000, 6000));
            }
            break;

        // Full-scale reference and receive samples
        case 8:
            push(Kind::Traffic, static_cast<uint32_t>(Traffic::FullScale));
            push(Kind::Wait, between(3000, 10000));
            break;

        // EPSILON written while slice 1 runs, which the slave refuses
        case 9:
            write(epsilon_address(1), random_epsilon());
            read(epsilon_address(1));
            push(Kind::Wait, between(100, 2000));
            break;

        // Reference path disabled and its delay changed
        case 10:
            set_control(control_ & ~0x1u);
            write(ADDRESS_DELAY, between(0, 40) | (uniform(64) << 8));
            set_control(control_ | 0x1u);
            push(Kind::Wait, between(400, 3000));
            break;

        // Out of specification: EPSILON 1 changes under a running slice
        case 11:
            push(Kind::Wait, between(0, 500));
            push(Kind::ForceEpsilon, random_epsilon());
            push(Kind::Wait, between(500, 3000));
            break;
    }
}

// Actions run in order. A wait or a transfer holds the queue until the
// transfer before it has finished.
void Bench::advance_actions() {
    while (cycle_ >= wait_until_) {
        if (queue_.empty()) {
            plan_episode();
        }
        Action action = queue_.front();
        // Transfers wait for a planned AXI reset to pass and for eight
        // clk_axi edges after its release
        bool axi_busy = op_active_ || !in_.rst_axi_n || cycle_ < axi_release_at_ || axi_edges_since_release_ < 8;
        switch (action.kind) {
            case Kind::Write:
            case Kind::Read:
                if (axi_busy) {
                    return;
                }
                op_active_ = true;
                op_        = action;
                op_issue_  = cycle_;
                need_aw_ = need_w_ = need_b_ = action.kind == Kind::Write;
                need_ar_ = need_r_ = action.kind == Kind::Read;
                break;
            case Kind::Wait:
                if (axi_busy) {
                    return;
                }
                wait_until_ = cycle_ + action.a;
                break;
            case Kind::CoreReset:
                core_assert_at_  = cycle_ + action.b;
                core_release_at_ = core_assert_at_ + action.a;
                count_.core_resets++;
                break;
            case Kind::AxiReset:
                axi_assert_at_  = cycle_ + action.b;
                axi_release_at_ = axi_assert_at_ + action.a;
                count_.axi_resets++;
                break;
            case Kind::Traffic:
                traffic_ = static_cast<Traffic>(action.a);
                if (action.b) {
                    sigma_ = action.b;
                }
                break;
            case Kind::ForceEpsilon:
                force_epsilon(action.a);
                break;
        }
        queue_.pop_front();
    }
}

// Writes EPSILON 1 in the register file of both models, past the slave
void Bench::force_epsilon(uint32_t value) {
    uint32_t* orig_words = static_cast<uint32_t*>(epsilon_orig_);
    uint32_t* mut_words  = static_cast<uint32_t*>(epsilon_mut_);
    orig_words[1] = value;
    mut_words[1]  = value;
    epsilon_[1]   = value;
    count_.forced++;
}

// ============================================================================
// Pins
// ============================================================================

static int32_t saturate16(int64_t v) {
    return static_cast<int32_t>(v > 32767 ? 32767 : (v < -32768 ? -32768 : v));
}

static uint32_t pack(int32_t i, int32_t q) {
    return (static_cast<uint32_t>(i & 0xFFFF) << 16) | static_cast<uint32_t>(q & 0xFFFF);
}

void Bench::traffic_step() {
    in_.tx_valid = 0;
    for (int k = 0; k < 4; ++k) {
        in_.rx_valid[k] = 0;
    }
    std::normal_distribution<double> gauss(0.0, 1.0);

    // Transmit link on its nine-cycle grid
    if (cycle_ % 9 == tx_phase_) {
        int32_t i = 0;
        int32_t q = 0;
        switch (traffic_) {
            case Traffic::Gauss:
                i = saturate16(std::llround(gauss(random_) * sigma_));
                q = saturate16(std::llround(gauss(random_) * sigma_));
                break;
            case Traffic::FullScale:
                i = chance(0.5) ? 32767 : -32768;
                q = chance(0.5) ? 32767 : -32768;
                break;
            case Traffic::Uniform:
                i = static_cast<int16_t>(random_());
                q = static_cast<int16_t>(random_());
                break;
            case Traffic::Zero:
                break;
        }
        in_.tx_valid = 1;
        in_.tx_data  = pack(i, q);
        for (int n = 3; n > 0; --n) {
            tx_history_[n][0] = tx_history_[n - 1][0];
            tx_history_[n][1] = tx_history_[n - 1][1];
        }
        tx_history_[0][0] = i;
        tx_history_[0][1] = q;
        if (traffic_ == Traffic::FullScale) {
            count_.full_scale_cycles += 9;
        } else if (traffic_ == Traffic::Zero) {
            count_.zero_cycles += 9;
        }
    }

    // Receive links: leakage of the last four transmit samples plus noise,
    // with a rare missing sample and a rare early one that is dropped
    for (int k = 0; k < 4; ++k) {
        bool on_grid = cycle_ % 36 == rx_phase_[k];
        bool early   = cycle_ == rx_extra_at_[k];
        if (!on_grid && !early) {
            continue;
        }
        if (on_grid && chance(0.01)) {
            continue;
        }
        if (on_grid && chance(0.005)) {
            rx_extra_at_[k] = cycle_ + between(1, 35);
        }
        int64_t sum_i = 0;
        int64_t sum_q = 0;
        for (int n = 0; n < 4; ++n) {
            sum_i += tx_history_[n][0];
            sum_q += tx_history_[n][1];
        }
        int32_t i = 0;
        int32_t q = 0;
        switch (traffic_) {
            case Traffic::FullScale:
                i = chance(0.5) ? 32767 : -32768;
                q = chance(0.5) ? 32767 : -32768;
                break;
            case Traffic::Zero:
                if (chance(0.5)) {
                    i = saturate16(std::llround(gauss(random_) * 200));
                    q = saturate16(std::llround(gauss(random_) * 200));
                }
                break;
            default:
                i = saturate16(std::llround(leak_[k] * sum_i / 4 + gauss(random_) * sigma_ / 8));
                q = saturate16(std::llround(leak_[k] * sum_q / 4 + gauss(random_) * sigma_ / 8));
                break;
        }
        in_.rx_valid[k] = 1;
        in_.rx_data[k]  = pack(i, q);
    }
}

void Bench::reset_step() {
    in_.rst_core_n = !(cycle_ >= core_assert_at_ && cycle_ < core_release_at_);
    in_.rst_axi_n  = !(cycle_ >= axi_assert_at_ && cycle_ < axi_release_at_);
}

// Runs at the falling edge before each clk_axi edge. The handshakes seen
// before the last edge are retired first, then the valids for the next edge
// are driven.
void Bench::axi_step() {
    if (hs_aw_) { in_.awvalid = 0; need_aw_ = false; }
    if (hs_w_)  { in_.wvalid  = 0; need_w_  = false; }
    if (hs_ar_) { in_.arvalid = 0; need_ar_ = false; }
    if (hs_b_) {
        need_b_ = false;
        count_.writes++;
        if (orig_->axi_bresp == 2) {
            count_.slverr_writes++;
        }
    }
    if (hs_r_) {
        need_r_ = false;
        count_.reads++;
    }
    hs_aw_ = hs_w_ = hs_ar_ = hs_b_ = hs_r_ = false;

    if (!in_.rst_axi_n) {
        if (op_active_) {
            count_.aborted++;
        }
        op_active_ = false;
        in_.awvalid = in_.wvalid = in_.arvalid = 0;
        in_.bready = in_.rready = 0;
        axi_edges_since_release_ = 0;
        return;
    }
    axi_edges_since_release_++;

    if (op_active_ && !need_aw_ && !need_w_ && !need_ar_ && !need_b_ && !need_r_) {
        op_active_ = false;
    }
    if (op_active_ && cycle_ - op_issue_ > 400) {
        std::printf("ERROR cycle %" PRIu64 ": transfer to %03x not finished after 400 cycles\n",
                    cycle_, op_.a);
        std::exit(2);
    }
    if (op_active_) {
        in_.awaddr = in_.araddr = static_cast<uint16_t>(op_.a);
        in_.wdata  = op_.b;
        in_.wstrb  = static_cast<uint8_t>(op_.c);
        in_.awvalid = need_aw_;
        in_.wvalid  = need_w_;
        in_.arvalid = need_ar_;
    }
    in_.bready = !chance(0.25);
    in_.rready = !chance(0.25);
}

// ============================================================================
// Comparison
// ============================================================================

bool Bench::compare_outputs(const char* phase) {
    uint64_t a[OUTPUTS];
    uint64_t b[OUTPUTS];
    outputs(orig_.get(), a);
    outputs(mut_.get(), b);
    count_.output_compares++;
    for (int i = 0; i < OUTPUTS; ++i) {
        if (a[i] != b[i]) {
            std::printf("OUTPUT DIFFERENCE cycle %" PRIu64 " (%s): %s original %" PRIx64 " mutant %" PRIx64 "\n",
                        cycle_, phase, output_names[i], a[i], b[i]);
            return false;
        }
    }
    return true;
}

void Bench::compare_internals() {
    uint64_t step = low_word(probes[0].orig, probes[0].bytes);
    bool reading = (step >> 8) & 3;
    for (const Probe& p : probes) {
        if (std::memcmp(p.orig, p.mut, p.bytes) == 0) {
            continue;
        }
        if (!p.strong) {
            count_.denominator_diffs++;
            if (reading) {
                count_.denominator_read_diffs++;
                if (!internal_seen_) {
                    internal_seen_ = true;
                    std::printf("INTERNAL DIFFERENCE cycle %" PRIu64 ": %s.%s read in step %s, original %" PRIx64
                                " mutant %" PRIx64 "\n", cycle_, p.scope, p.name, (step >> 8) & 1 ? "8" : "9",
                                low_word(p.orig, p.bytes), low_word(p.mut, p.bytes));
                }
            }
            continue;
        }
        count_.strong_diffs++;
        if (!internal_seen_) {
            internal_seen_ = true;
            std::printf("INTERNAL DIFFERENCE cycle %" PRIu64 ": %s.%s original %" PRIx64 " mutant %" PRIx64 "\n",
                        cycle_, p.scope, p.name, low_word(p.orig, p.bytes), low_word(p.mut, p.bytes));
        }
    }

    // Coverage of the original's power unit in slice 1
    bool     running = low_word(probes[13].orig, probes[13].bytes);
    uint64_t epsilon = low_word(probes[2].orig, probes[2].bytes);
    if (running) {
        count_.running_cycles++;
    } else if ((step >> 7) & 7) {
        count_.cut_in_steps++;
    }
    if (epsilon != last_epsilon_) {
        count_.epsilon_changes++;
        count_.epsilon_changes_running += running;
        last_epsilon_ = epsilon;
    }
    if ((step >> 7) & 1) {
        count_.slice1_frames++;
        uint64_t sum = (low_word(probes[1].orig, probes[1].bytes) + low_word(probes[2].orig, probes[2].bytes))
                       & ((1ull << 42) - 1);
        if (sum == 0) {
            count_.zero_substitutes++;
        }
    }
    if (reading) {
        count_.read_cycles++;
    }
    if (low_word(probes[14].orig, probes[14].bytes)) {
        count_.tap_writes++;
    }
}

// ============================================================================
// Cycle loop
// ============================================================================

int Bench::run() {
    for (cycle_ = 0; cycle_ < settings.cycles; ++cycle_) {
        // Falling edge: pins for this cycle
        advance_actions();
        reset_step();
        traffic_step();
        in_.clk        = 0;
        in_.clk_axi_en = cycle_ % 2 == 0;
        if (cycle_ % 2 == 0) {
            axi_step();
        }
        drive(orig_.get(), in_);
        drive(mut_.get(), in_);
        orig_->eval();
        mut_->eval();
        if (!compare_outputs("clk low")) {
            return 1;
        }
        if (cycle_ % 2 == 0) {
            hs_aw_ = in_.awvalid && orig_->axi_awready;
            hs_w_  = in_.wvalid && orig_->axi_wready;
            hs_ar_ = in_.arvalid && orig_->axi_arready;
            hs_b_  = in_.bready && orig_->axi_bvalid && need_b_ && !need_aw_ && !need_w_;
            hs_r_  = in_.rready && orig_->axi_rvalid && need_r_ && !need_ar_;
        }

        // Rising edge
        in_.clk = 1;
        drive(orig_.get(), in_);
        drive(mut_.get(), in_);
        orig_->eval();
        mut_->eval();
        if (!compare_outputs("clk high")) {
            return 1;
        }
        compare_internals();
        for (int k = 0; k < 4; ++k) {
            uint64_t value[OUTPUTS];
            outputs(orig_.get(), value);
            count_.cancelled[k] += value[2 * k];
        }
    }
    return 0;
}

void Bench::report(int status) {
    const Counters& c = count_;
    uint64_t cycles = cycle_;
    std::printf("seed %" PRIu64 " cycles %" PRIu64 " probe %d\n", settings.seed, cycles, settings.probe);
    std::printf("episodes");
    for (int i = 0; i < EPISODES; ++i) {
        std::printf(" %s=%" PRIu64, episode_names[i], c.episodes[i]);
    }
    std::printf("\n");
    std::printf("resets core=%" PRIu64 " axi=%" PRIu64 " transfers writes=%" PRIu64 " slverr=%" PRIu64
                " reads=%" PRIu64 " aborted=%" PRIu64 " forced=%" PRIu64 "\n",
                c.core_resets, c.axi_resets, c.writes, c.slverr_writes, c.reads, c.aborted, c.forced);
    std::printf("traffic full_scale_cycles=%" PRIu64 " zero_cycles=%" PRIu64 " cancelled=%" PRIu64 ",%" PRIu64
                ",%" PRIu64 ",%" PRIu64 "\n", c.full_scale_cycles, c.zero_cycles,
                c.cancelled[0], c.cancelled[1], c.cancelled[2], c.cancelled[3]);
    std::printf("slice1 running_cycles=%" PRIu64 " frames=%" PRIu64 " zero_substitutes=%" PRIu64
                " tap_writes=%" PRIu64 " cut_in_steps_7_to_9=%" PRIu64 " epsilon_changes=%" PRIu64
                " epsilon_changes_running=%" PRIu64 "\n", c.running_cycles, c.slice1_frames, c.zero_substitutes,
                c.tap_writes, c.cut_in_steps, c.epsilon_changes, c.epsilon_changes_running);
    std::printf("internal denominator_differs=%" PRIu64 " denominator_differs_when_read=%" PRIu64
                " other_differs=%" PRIu64 "\n", c.denominator_diffs, c.denominator_read_diffs, c.strong_diffs);
    const char* verdict = status == 0 ? "OUTPUTS EQUAL" : "OUTPUTS DIFFER";
    std::printf("RESULT %s after %" PRIu64 " cycles\n", verdict, cycles);
}

int main(int argc, char** argv) {
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument.rfind("--seed=", 0) == 0) {
            settings.seed = std::strtoull(argument.c_str() + 7, nullptr, 10);
        } else if (argument.rfind("--cycles=", 0) == 0) {
            settings.cycles = std::strtoull(argument.c_str() + 9, nullptr, 10);
        } else if (argument == "--probe") {
            settings.probe = true;
        } else {
            std::fprintf(stderr, "usage: %s [--seed=N] [--cycles=N] [--probe]\n", argv[0]);
            return 2;
        }
    }
    Bench bench;
    int status = bench.run();
    bench.report(status);
    return status;
}

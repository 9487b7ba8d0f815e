// Gate-level bench with window activity

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <regex>
#include <sstream>
#include <string>
#include <vector>

// Toggle count and high time of every traced bit, written out as SAIF
// The trace is taken in Verilator's VCD form and counted as it is written. Verilator's own SAIF
// writer looks up a hash map on every value change, which makes it several times slower.
class ActivityCounter : public VerilatedVcdFile {
public:
    explicit ActivityCounter(std::string saif_path) : saif_path_(std::move(saif_path)) {
        scopes_.push_back(Scope{});
    }

    bool open(const std::string&) override { return true; }

    ssize_t write(const char* data, ssize_t length) override {
        const char* end = data + length;
        const char* p = data;
        if (!carry_.empty()) {
            const char* line_end = static_cast<const char*>(std::memchr(p, '\n', end - p));
            if (!line_end) {
                carry_.append(p, end - p);
                return length;
            }
            carry_.append(p, line_end + 1 - p);
            parse(carry_.data(), carry_.data() + carry_.size());
            carry_.clear();
            p = line_end + 1;
        }
        const char* last = end;
        while (last > p && last[-1] != '\n') last--;
        if (last > p) parse(p, last);
        carry_.append(last, end - last);
        return length;
    }

    void close() override {}

    void set_duration(uint64_t duration) { duration_ = duration; }

    bool write_saif(std::string& error) {
        FILE* out = fopen(saif_path_.c_str(), "w");
        if (!out) {
            error = "cannot write " + saif_path_;
            return false;
        }
        for (Bit& bit : bits_) {
            if (bit.value && bit.seen) bit.high += duration_ - bit.rise;
        }
        fprintf(out, "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n");
        fprintf(out, "(PROGRAM_NAME \"window_activity\")\n(DIVIDER / )\n(TIMESCALE %s)\n",
                timescale_.c_str());
        fprintf(out, "(DURATION %llu)\n", static_cast<unsigned long long>(duration_));
        for (size_t child : scopes_[0].children) print_scope(out, child, 1);
        fprintf(out, ")\n");
        const bool written = fclose(out) == 0;
        if (!written) error = "cannot finish " + saif_path_;
        if (!header_done_) {
            error = "the trace has no header";
            return false;
        }
        return written;
    }

private:
    struct Bit {
        uint64_t high = 0;
        uint64_t rise = 0;
        uint32_t toggles = 0;
        uint8_t value = 0;
        uint8_t seen = 0;
    };
    struct Signal {
        uint32_t offset = 0;
        uint32_t width = 0;
    };
    struct Var {
        std::string name;
        uint32_t code;
        int msb;
        int lsb;
        bool bussed;
    };
    struct Scope {
        std::string name;
        std::vector<Var> vars;
        std::vector<size_t> children;
    };

    // Decode Verilator's bijective base-94 signal code, least significant character first
    static uint32_t decode(const char* first, const char* last) {
        uint32_t code = static_cast<uint32_t>(last[-1] - '!');
        for (const char* p = last - 2; p >= first; p--) code = (code + 1) * 94 + (*p - '!');
        return code;
    }

    void update(Bit& bit, uint8_t value) {
        if (!bit.seen) {
            // The first dump after opening sets the baseline and counts no toggle
            bit.seen = 1;
            bit.value = value;
            bit.rise = time_;
            return;
        }
        if (value == bit.value) return;
        bit.toggles++;
        if (value)
            bit.rise = time_;
        else
            bit.high += time_ - bit.rise;
        bit.value = value;
    }

    void parse(const char* p, const char* end) {
        while (p < end) {
            const char* line_end = static_cast<const char*>(std::memchr(p, '\n', end - p));
            if (!line_end) line_end = end;
            if (!header_done_) {
                header_line(std::string(p, line_end));
            } else if (*p == '#') {
                time_ = std::strtoull(p + 1, nullptr, 10);
            } else if (*p == '0' || *p == '1') {
                const uint32_t code = decode(p + 1, line_end);
                if (code < signals_.size() && signals_[code].width == 1)
                    update(bits_[signals_[code].offset], static_cast<uint8_t>(*p - '0'));
            } else if (*p == 'b') {
                const char* space = static_cast<const char*>(std::memchr(p, ' ', line_end - p));
                if (space) {
                    const uint32_t code = decode(space + 1, line_end);
                    if (code < signals_.size() && signals_[code].width) {
                        const Signal& signal = signals_[code];
                        const long given = space - (p + 1);
                        for (long i = 0; i < static_cast<long>(signal.width); i++) {
                            const uint8_t value = i < given && space[-1 - i] == '1';
                            update(bits_[signal.offset + i], value);
                        }
                    }
                }
            }
            p = line_end + 1;
        }
    }

    void header_line(const std::string& line) {
        std::istringstream words(line);
        std::string keyword;
        words >> keyword;
        if (keyword == "$timescale") {
            words >> timescale_;
        } else if (keyword == "$scope") {
            std::string kind, name;
            words >> kind >> name;
            scopes_.push_back(Scope{name, {}, {}});
            scopes_[stack_.back()].children.push_back(scopes_.size() - 1);
            stack_.push_back(scopes_.size() - 1);
        } else if (keyword == "$upscope") {
            if (stack_.size() > 1) stack_.pop_back();
        } else if (keyword == "$var") {
            std::string kind, width_word, code_word, name, range;
            words >> kind >> width_word >> code_word >> name >> range;
            if (kind == "real") return;
            const uint32_t width = static_cast<uint32_t>(std::stoul(width_word));
            const uint32_t code = decode(code_word.data(), code_word.data() + code_word.size());
            if (code >= signals_.size()) signals_.resize(code + 1);
            if (!signals_[code].width) {
                signals_[code].offset = static_cast<uint32_t>(bits_.size());
                signals_[code].width = width;
                bits_.resize(bits_.size() + width);
            }
            Var var{name, code, static_cast<int>(width) - 1, 0, false};
            if (range.size() > 2 && range.front() == '[') {
                std::sscanf(range.c_str(), "[%d:%d]", &var.msb, &var.lsb);
                var.bussed = true;
            }
            scopes_[stack_.back()].vars.push_back(var);
        } else if (keyword == "$enddefinitions") {
            header_done_ = true;
        }
    }

    static std::string escaped(const std::string& name) {
        std::string result;
        for (char c : name) {
            if (c == '[' || c == ']') result += '\\';
            result += c;
        }
        return result;
    }

    void print_scope(FILE* out, size_t index, int depth) {
        const Scope& scope = scopes_[index];
        const std::string indent(depth, ' ');
        fprintf(out, "%s(INSTANCE %s\n", indent.c_str(), scope.name.c_str());
        if (!scope.vars.empty()) {
            fprintf(out, "%s (NET\n", indent.c_str());
            for (const Var& var : scope.vars) {
                const Signal& signal = signals_[var.code];
                for (uint32_t i = 0; i < signal.width; i++) {
                    const Bit& bit = bits_[signal.offset + i];
                    std::string name = escaped(var.name);
                    if (var.bussed) {
                        const int index = var.msb >= var.lsb ? var.lsb + static_cast<int>(i)
                                                             : var.lsb - static_cast<int>(i);
                        name += "\\[" + std::to_string(index) + "\\]";
                    }
                    fprintf(out, "%s  (%s (T0 %llu) (T1 %llu) (TZ 0) (TX 0) (TB 0) (TC %u))\n",
                            indent.c_str(), name.c_str(),
                            static_cast<unsigned long long>(duration_ - bit.high),
                            static_cast<unsigned long long>(bit.high), bit.toggles);
                }
            }
            fprintf(out, "%s )\n", indent.c_str());
        }
        for (size_t child : scope.children) print_scope(out, child, depth + 1);
        fprintf(out, "%s)\n", indent.c_str());
    }

    std::string saif_path_;
    std::string carry_;
    std::string timescale_ = "1ps";
    bool header_done_ = false;
    uint64_t time_ = 0;
    uint64_t duration_ = 0;
    std::vector<Scope> scopes_;
    std::vector<size_t> stack_{0};
    std::vector<Signal> signals_;
    std::vector<Bit> bits_;
};

struct Window {
    std::string name;
    uint64_t start = 0;
    std::unique_ptr<ActivityCounter> counter;
    std::unique_ptr<VerilatedVcdC> trace;
};

static int errors = 0;

static void fail(const std::string& message) {
    fprintf(stderr, "power_sim: error, %s\n", message.c_str());
    errors++;
}

static std::string plusarg(VerilatedContext& context, const char* name) {
    const std::string match = context.commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) return "";
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    // Read the plusargs
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    const std::string out_dir = plusarg(*context, "power_out");
    const std::string log_path = plusarg(*context, "power_log");
    if (out_dir.empty() || log_path.empty()) {
        fprintf(stderr, "power_sim: error, +power_out=DIR and +power_log=FILE are required\n");
        return 2;
    }

    // Send the bench's output to the log
    // The log is read back after every time step, so the window markers open and close the activity
    // count at the step that printed them.
    if (!freopen(log_path.c_str(), "w", stdout)) {
        fprintf(stderr, "power_sim: error, cannot write %s\n", log_path.c_str());
        return 2;
    }
    FILE* follow = fopen(log_path.c_str(), "r");
    if (!follow) {
        fprintf(stderr, "power_sim: error, cannot read %s\n", log_path.c_str());
        return 2;
    }

    // Build the bench and its window markers
    auto top = std::make_unique<Vbench>(context.get(), "bench");
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const std::regex marker("^FIGURE ([a-z]+)_(start|end)_ns ([0-9.]+)");
    const std::regex echoed("^(bench|FIGURE|BENCH|%)");

    Window window;
    std::string pending;
    long read_position = 0;
    uint64_t next_report = 0;
    const uint64_t report_step = static_cast<uint64_t>(10000 * units_per_ns);
    const auto wall_start = std::chrono::steady_clock::now();

    // Run the bench one time slot at a time
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        top->eval();

        // Follow the log
        fflush(stdout);
        const long write_position = ftell(stdout);
        bool opened_now = false;
        if (write_position > read_position) {
            char buffer[4096];
            size_t count;
            while ((count = fread(buffer, 1, sizeof(buffer), follow)) > 0) {
                pending.append(buffer, count);
                read_position += static_cast<long>(count);
            }
            clearerr(follow);
            size_t newline;
            while ((newline = pending.find('\n')) != std::string::npos) {
                const std::string line = pending.substr(0, newline);
                pending.erase(0, newline + 1);
                if (std::regex_search(line, echoed)) fprintf(stderr, "%s\n", line.c_str());
                std::smatch found;
                if (!std::regex_search(line, found, marker)) continue;
                const std::string name = found[1];
                const bool start = found[2] == "start";
                const double printed = std::stod(found[3]) * units_per_ns;
                if (std::fabs(printed - static_cast<double>(now)) > 1.0) {
                    fail("marker " + line + " does not match the simulation time");
                    continue;
                }
                if (start) {
                    if (window.trace) {
                        fail("window " + name + " starts inside window " + window.name);
                        continue;
                    }
                    // Take the state after this step as the baseline, so the window counts the
                    // edges after its start marker up to and including its end marker.
                    window.name = name;
                    window.start = now;
                    window.counter = std::make_unique<ActivityCounter>(out_dir + "/" + name + ".saif");
                    window.trace = std::make_unique<VerilatedVcdC>(window.counter.get());
                    top->trace(window.trace.get(), 99);
                    window.trace->open((out_dir + "/" + name + ".saif").c_str());
                    window.trace->dump(0);
                    opened_now = true;
                    fprintf(stderr, "power_sim: window %s opens at %.3f ns\n", name.c_str(),
                            now / units_per_ns);
                } else {
                    if (!window.trace || window.name != name) {
                        fail("window " + name + " ends without its start marker");
                        continue;
                    }
                    window.trace->dump(now - window.start);
                    window.trace->close();
                    window.counter->set_duration(now - window.start);
                    std::string error;
                    if (!window.counter->write_saif(error)) fail(error);
                    window.trace.reset();
                    window.counter.reset();
                    fprintf(stderr, "power_sim: window %s closes at %.3f ns, %.0f cycles of 0.889 ns\n",
                            name.c_str(), now / units_per_ns,
                            (now - window.start) / units_per_ns / 0.889);
                }
            }
        }
        if (window.trace && !opened_now) window.trace->dump(now - window.start);

        // Report progress
        if (now >= next_report) {
            const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now()
                                                                 - wall_start).count();
            fprintf(stderr, "power_sim: %.1f us simulated in %.0f s\n", now / units_per_ns / 1000.0,
                    seconds);
            next_report += report_step;
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    // Judge the run
    top->final();
    fflush(stdout);
    if (window.trace) fail("window " + window.name + " has no end marker");
    if (!context->gotFinish()) fail("the bench stopped without $finish");
    return errors ? 1 : 0;
}
